#!/bin/bash
# ============================================================================
# setup.sh  Run-time copy of the IHP platform and SRAM views
# ============================================================================
set -euo pipefail

: "${PLATFORM_DIR:?}" "${FLOW_HOME:?}" "${SRAM_VIEWS:?}" "${WITHDRAWN_MACRO:?}"

# Platform copy
rm -rf "$PLATFORM_DIR"
mkdir -p "$(dirname "$PLATFORM_DIR")"
cp -r "$FLOW_HOME/platforms/ihp-sg13g2" "$PLATFORM_DIR"
cp "$FLOW_HOME/platforms/common/lcu_kogge_stone.v" "$PLATFORM_DIR/"
chmod -R u+w "$PLATFORM_DIR"

# Kit SRAM views over the platform's own
for view in lib lef gds verilog cdl; do
  cp "$SRAM_VIEWS/$view"/RM_IHPSG13_* "$PLATFORM_DIR/$view/"
done

# Withdrawn macro. The platform's own update script lists it too, and a
# run-time copy has no use for that script.
rm -f "$PLATFORM_DIR/sg13g2_update.py"
find "$PLATFORM_DIR" -name "*${WITHDRAWN_MACRO}*" -print -delete
left=$(grep -rla "$WITHDRAWN_MACRO" "$PLATFORM_DIR" || true)
if [ -n "$left" ]; then
  echo "setup: $WITHDRAWN_MACRO still named in:" >&2
  echo "$left" >&2
  exit 1
fi

# Views the flow reads
for file in lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef \
            lib/"$LIB_SLOW" lib/"$LIB_FAST" \
            lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
            lib/RM_IHPSG13_1P_512x64_c2_bm_bist_"$MACRO_LIB_SLOW" lib/RM_IHPSG13_1P_512x64_c2_bm_bist_"$MACRO_LIB_FAST" \
            lib/RM_IHPSG13_1P_256x64_c2_bm_bist_"$MACRO_LIB_SLOW" lib/RM_IHPSG13_1P_256x64_c2_bm_bist_"$MACRO_LIB_FAST"; do
  [ -s "$PLATFORM_DIR/$file" ] || { echo "setup: missing $file" >&2; exit 1; }
done
echo "setup: platform in $PLATFORM_DIR without $WITHDRAWN_MACRO"
