#!/usr/bin/env bash
# Builds the run-time kit views under build/kit from the ASAP7 platform.
set -euo pipefail

PLATFORM=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
KIT=${1:-build/kit}
WITHDRAWN=fakeram7_256x256
MACRO=fakeram_256x64
FLAVOURS="L SL"
CORNERS="SS TT FF"

rm -rf "$KIT"
mkdir -p "$KIT"/{lef,lib,gds,verilog,flow,lists}
for corner in $CORNERS; do mkdir -p "$KIT/lib/$corner"; done
: >"$KIT/lists/lef.txt"
: >"$KIT/lists/gds.txt"
: >"$KIT/lists/verilog.txt"
: >"$KIT/lists/macros.txt"

# TECHNOLOGY AND CELL LEF
cp "$PLATFORM/lef/asap7_tech_1x_201209.lef" "$KIT/lef/tech.lef"
echo "$KIT/lef/tech.lef" >>"$KIT/lists/lef.txt"
for vt in $FLAVOURS; do
    cp "$PLATFORM/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$KIT/lef/cells_$vt.lef"
    echo "$KIT/lef/cells_$vt.lef" >>"$KIT/lists/lef.txt"
done

# CELL LIBERTY BY CORNER
for corner in $CORNERS; do
    : >"$KIT/lists/lib_$corner.txt"
    for vt in $FLAVOURS; do
        for group in AO INVBUF OA SIMPLE SEQ; do
            source_lib=$(ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib* | sort | head -n 1)
            target="$KIT/lib/$corner/${group}_${vt}.lib"
            case "$source_lib" in
                *.gz) gzip -dc "$source_lib" >"$target" ;;
                *) cp "$source_lib" "$target" ;;
            esac
            echo "$target" >>"$KIT/lists/lib_$corner.txt"
        done
    done
done

# CELL GDS AND VERILOG
# The platform ships behavioural models for the R flavour only, so the
# other flavours are made by renaming the cell suffix.
for vt in $FLAVOURS; do
    cp "$PLATFORM/gds/asap7sc7p5t_28_${vt}_220121a.gds" "$KIT/gds/cells_$vt.gds"
    echo "$KIT/gds/cells_$vt.gds" >>"$KIT/lists/gds.txt"
    for model in "$PLATFORM"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$PLATFORM/verilog/stdcell/empty.v"; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model"
    done >"$KIT/verilog/cells_$vt.v"
    echo "$KIT/verilog/cells_$vt.v" >>"$KIT/lists/verilog.txt"
done

# MEMORY SHAPES OF THE RELEASE
for lef in "$PLATFORM"/lef/fakeram*.lef; do
    shape=$(basename "$lef" .lef)
    cp "$lef" "$KIT/lef/$shape.lef"
    [ -f "$PLATFORM/lib/NLDM/$shape.lib" ] && cp "$PLATFORM/lib/NLDM/$shape.lib" "$KIT/lib/$shape.lib"
    for model in "$PLATFORM/verilog/$shape".v "$PLATFORM/verilog/$shape".sv; do
        [ -f "$model" ] && cp "$model" "$KIT/verilog/"
    done
    echo "$shape" >>"$KIT/lists/macros.txt"
done
echo "$KIT/lef/$MACRO.lef" >>"$KIT/lists/lef.txt"
for corner in $CORNERS; do echo "$KIT/lib/$MACRO.lib" >>"$KIT/lists/lib_$corner.txt"; done

# FLOW VIEWS
cp "$PLATFORM/setRC.tcl" "$PLATFORM/rcx_patterns.rules" "$PLATFORM/openRoad/make_tracks.tcl" "$KIT/flow/"
cp "$PLATFORM/KLayout/asap7.lyt" "$PLATFORM/KLayout/asap7.lyp" "$KIT/flow/"

# WITHDRAWN SHAPE
rm -f "$KIT"/lef/$WITHDRAWN.* "$KIT"/lib/$WITHDRAWN.* "$KIT"/verilog/$WITHDRAWN.*
sed -i "/^$WITHDRAWN\$/d" "$KIT/lists/macros.txt"

if find "$KIT" -name "*$WITHDRAWN*" | grep -q . || grep -rlq "$WITHDRAWN" "$KIT"; then
    echo "setup_kit: $WITHDRAWN is still in $KIT" >&2
    grep -rl "$WITHDRAWN" "$KIT" >&2 || true
    exit 1
fi

# TCL VIEW FOR THE FLOW
{
    echo "set kit_lefs {$(tr '\n' ' ' <"$KIT/lists/lef.txt")}"
    for corner in $CORNERS; do echo "set kit_libs($corner) {$(tr '\n' ' ' <"$KIT/lists/lib_$corner.txt")}"; done
    echo "set kit_gds {$(tr '\n' ' ' <"$KIT/lists/gds.txt")}"
    echo "set kit_flow $KIT/flow"
} >"$KIT/kit.tcl"

echo "setup_kit: $(wc -l <"$KIT/lists/macros.txt") memory shapes, $WITHDRAWN removed, views in $KIT"
