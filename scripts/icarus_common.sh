# ARGUMENTS
# The sourcing script sets bench (module and file name), label (result prefix), usage and plusargs.
if [ $# -ne 1 ]; then
  echo "usage: $0 $usage" >&2
  exit 2
fi
out=$1

fail() {
  echo "$label: FAIL $*"
  exit 1
}

# PREPARE
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -rf "$out/design" "$out/$bench.vvp" "$out/$bench.log"
python3 "$here/reset_icarus_rtl.py" "$design" "$out/design" || fail "the RTL could not be prepared for Icarus"

# BUILD
iverilog -g2012 -I "$here" -s "$bench" -o "$out/$bench.vvp" -c "$out/design/design.f" \
  "$here/$bench.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "testbench does not build"; }

# RUN
# Leaves the exit status in status and the transcript in log for the caller's verdict.
timeout 60 vvp -n "$out/$bench.vvp" "${plusargs[@]}" > "$out/$bench.log" 2>&1
status=$?
log=$out/$bench.log
