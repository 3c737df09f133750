# Deliberate test bug: one entry of the bench's latency table at 12 cycles,
# past the bound of 11

from plant import substitute

substitute("build/latency/run.log", r"^(read latency in cycles, down chirp.*\n\s+bank 0:\s+\d+\s+\d+\s+)\d+", r"\g<1>12")
