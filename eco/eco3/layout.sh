#!/bin/bash
# Usage: PNR=... KIT=... THREADS=... ECO2_BASE=ECO2.odb ECO2_OUT=DIR eco/eco3/layout.sh
# ECO 3's layout from ECO 2's: the netlist change, the patch and the pruning, then ECO 2's
# routing rounds. Where the router finds no way into a pin that the change moved, that pin
# is written to the pass's avoid list and the change is made again with another pin of the
# same gate, four passes at most.
set -u
out=$ECO2_OUT
# A layout that did not pass every step is not left behind for make to find.
trap '[ "$status" = 0 ] || rm -f "$out/8_eco3.odb"' EXIT
status=1
lef=$KIT/lef/tech.lef
run() {
    local log=$1
    shift
    "$@" >"$log" 2>&1 || { tail -20 "$log"; return 1; }
}

rm -f "$out/avoid_pins.txt"
for pass in 1 2 3 4; do
    echo "eco3-layout: pass $pass"
    run "$out/netlist_change.log" $PNR eco/eco3/netlist_change.tcl || exit 1
    grep '^netlist change: row' "$out/netlist_change.log"
    run "$out/patch.log" $PNR eco/eco3/patch.tcl || exit 1
    grep '^patch:' "$out/patch.log"
    python3 eco/eco3/prune.py --def "$out/patched.def" --lef "$lef" --cells "$KIT"/lef/cells_*.lef \
        --pins "$out/cut_pins.txt" --tapped "$out/tapped_pins.txt" --nets "$out/nets.tcl" \
        --out "$out/pruned.def" >"$out/prune.log" || { cat "$out/prune.log"; exit 1; }
    grep -v ' released: ' "$out/prune.log"

    rm -f "$out/avoid.txt"
    blocked=0
    for round in 1 2 3; do
        echo "eco3-layout: routing round $round"
        python3 eco/eco2/scratch_def.py --def "$out/pruned.def" --lef "$lef" --pins "$out/tapped_pins.txt" \
            --out "$out/scratch.def" --tcl "$out/scratch.tcl" --avoid "$out/avoid.txt" \
            --anchors "$out/anchors.txt" >"$out/scratch.log" || { cat "$out/scratch.log"; exit 1; }
        if ! $PNR eco/eco2/route.tcl >"$out/route.log" 2>&1; then
            pins=$(sed -n 's/.*No access point for \([^ /]*\)\/\([^ ]*\) .*/\1 \2/p' "$out/route.log" | sort -u)
            if [ -z "$pins" ]; then
                tail -20 "$out/route.log"
                exit 1
            fi
            echo "$pins" | sed 's/^/eco3-layout: no way into /'
            echo "$pins" >>"$out/avoid_pins.txt"
            blocked=1
            break
        fi
        grep '^route:' "$out/route.log"
        python3 eco/eco2/splice.py --patched "$out/pruned.def" --scratch "$out/scratch.def" --routed "$out/routed.def" \
            --nets "$out/nets.tcl" --pins "$out/tapped_pins.txt" --lef "$lef" --out "$out/8_eco3.def" \
            >"$out/splice.log" || { cat "$out/splice.log"; exit 1; }
        tail -1 "$out/splice.log"
        run "$out/final.log" $PNR eco/eco3/final.tcl || exit 1
        if python3 eco/eco2/new_violations.py --base "$out/base_check.drc.rpt" --eco "$out/8_eco3.drc.rpt" \
            --anchors "$out/anchors.txt" --avoid "$out/avoid.txt"; then
            status=0
            exit 0
        fi
    done
    [ "$blocked" = 1 ] || { echo "eco3-layout: FAIL new routing violations after three rounds"; exit 1; }
done
echo "eco3-layout: FAIL the router reaches no moved pin after four passes"
exit 1
