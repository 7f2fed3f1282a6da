#!/bin/bash
# usage: tests/gate/run.sh scan|reset DATABASE FOLDER [SPOIL]
set -euo pipefail

check=$1
database=$2
out=$3
spoil=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "$check-sim stopped: $1"
    exit 1
}

case $check in
    scan|reset) ;;
    *) fail "unknown check $check" ;;
esac
test -f "$database" || fail "no database $database"
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
rm -rf "$out"
mkdir -p "$out"

# a short reset is a testbench setting, every other spoil an edit of the netlist
netlist_spoil=$spoil
plusargs=()
if [ "$spoil" = short ]; then
    netlist_spoil=
    plusargs+=(+reset_ns=3)
fi

CHECK_DB=$database CHECK_NETLIST=$out/lce.v CHECK_SPOIL=$netlist_spoil \
    openroad -no_init -no_splash -exit "$here/netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; fail "netlist not written"; }
grep -E "^(spoil|netlist):" "$out/netlist.log"
test -s "$out/lce.v" || fail "netlist not written"

python3 "$here/cells.py" --kit "$FLOW_HOME/platforms/asap7" --memories "$root"/tb/models/*.v \
    --netlist "$out/lce.v" --out "$out/cells.v" || fail "no cell library"

if [ "$check" = scan ]; then
    python3 "$here/chains.py" "$out/lce.v" "$out/cells.v" --table "$out/chains.hex" | tee "$out/trace.txt" \
        || fail "chains do not trace"
    plusargs+=("+chains=$out/chains.hex")
fi

# the kit's DFFASRHQN models, which the netlist does not use, give "sorry" notes on ifnone paths
iverilog -g2005 -o "$out/sim.vvp" "$here/${check}_tb.v" "$out/lce.v" "$out/cells.v" > "$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/compile.log" | head -20; fail "netlist does not compile"; }

timeout 1200 vvp -n "$out/sim.vvp" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
echo "$check-sim: $SECONDS s"
grep -q "^$check-sim PASS" "$out/sim.log"
