#!/bin/bash
# GDS of a partition stage database, streamed as the flow streams the final one (mk/flow_link_backend.mk),
# for make check-macro-edges on a layout before routing (record clean-12).
# stage_gds.sh STAGE.odb OUTDIR: writes OUTDIR/jrx_link.gds.
set -euo pipefail
odb=$(realpath "$1"); out=$(realpath -m "$2")
mkdir -p "$out"
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist"
views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
echo "read_db $odb; write_def $out/stage.def" > "$out/write_def.tcl"
openroad -no_init -no_splash -exit "$out/write_def.tcl" > "$out/write_def.log" 2>&1
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output "$out/klayout.lyt" --reference-dir "$out" --map-files $platform/sg13g2.map \
  --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $(for m in $srams; do echo $views/lef/$m.lef; done)
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=jrx_link -rd in_def="$out/stage.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $(for m in $srams; do echo -n "$views/gds/$m.gds "; done)" \
  -rd seal_file="" -rd out_file="$out/jrx_link.gds" -rd tech_file="$out/klayout.lyt" \
  -rd layer_map=$platform/sg13g2.map -r $FLOW_HOME/util/def2stream.py > "$out/stream.log" 2>&1
ls -la "$out/jrx_link.gds"
