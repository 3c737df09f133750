# Deliberate test bug: the scan enable of one flip-flop of a top-level
# chain in the top's final netlist tied low, so that it takes D in shift

from plant import substitute

substitute("build/zpr/layout/final.v",
           r"(\\u_apb\.answered\$_SDFFE_PP0P_\s+\([^;]*?\.SE\()[^()]*(\))", r"\g<1>1'b0\g<2>", flags=0)
