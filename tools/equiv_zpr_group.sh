#!/usr/bin/env bash
# Partition equivalence

set -euo pipefail
tools=$(dirname "$0")

# Run in the real folder, since the checker refuses a path through a link.
work=$(realpath -m "$EQUIV_DIR")
netlist=$(realpath "$EQUIV_NETLIST")
rm -rf "$work/in"
mkdir -p "$work/in/lib"
echo "equivalence: $EQUIV_NETLIST against the RTL in $work"

# Link the libraries below the job.
lib_list=""
for lib in $EQUIV_LIBS; do
  ln -f "$(realpath "$lib")" "$work/in/lib/" 2>/dev/null || cp "$lib" "$work/in/lib/"
  lib_list="$lib_list${lib_list:+, }'in/lib/$(basename "$lib")'"
done
lib_options=""
for lib in $EQUIV_LIBS; do
  lib_options="$lib_options --lib $lib"
done

# Compare a netlist with scan flops in functional mode, without the scan outputs.
scan=0
if grep -qE '^\s*SDF[HL]x' "$netlist"; then
  scan=1
  echo "equivalence: scan flops found, holding scan_en low and leaving out scan_out"
fi

# Write the reference from the RTL.
ref_options=""
if [ $scan = 1 ]; then
  ref_options="--remove-port scan_out"
fi
gatesyn ref --top zpr_group $lib_options $ref_options --threads "$THREADS" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_RTL
if grep -vE "^(wire|memory|module|file|box) |^warning the output scan_out is left out" "$work/in/ref.findings"; then
  echo "equivalence: the reference holds the findings above; golden_x stays free, so a pass holds for every value of an x"
fi

# Copy the netlist and the synthesis stages that guide the search.
if [ $scan = 1 ]; then
  python3 "$tools/equiv_netlist.py" "$netlist" "$work/in/net.v" --top zpr_group \
    --drop-port scan_out --drop-cells TAPCELL --drop-cells FILLER --drop-cells DECAP
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$EQUIV_STAGES" "$work/in/stages"

# Fill in the job.
sed -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$THREADS|" "$tools/equiv_zpr_group.yaml" > "$work/job.yaml"
if [ $scan = 1 ]; then
  echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Prove; only exit 0 is a pass.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|not equivalent|NOT EQUIVALENT|error' run.log | tail -5 || true
if [ $status = 0 ]; then
  echo "equivalence: PASS ($EQUIV_NETLIST)"
else
  echo "equivalence: FAIL, exit $status (see $work/run.log)"
fi
exit $status
