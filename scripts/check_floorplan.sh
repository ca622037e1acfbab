#!/usr/bin/env bash
# ====================================================================
# check_floorplan.sh : runs the floorplan check on two DEF files
# ====================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 FLOORPLAN_DEF PLACED_DEF [FLOW_CONFIG [REFERENCE_DEF]]" >&2
    exit 2
fi
here="$(cd "$(dirname "$0")" && pwd)"

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
platform="$FLOW_HOME/platforms/ihp-sg13g2/lef"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

export CHECK_FLOORPLAN_DEF="$1"
export CHECK_PLACED_DEF="$2"
export CHECK_CONFIG="${3:-$here/../flow/config.mk}"
export CHECK_REFERENCE_DEF="${4:-}"
export CHECK_LEFS="$platform/sg13g2_tech.lef $platform/sg13g2_stdcell.lef \
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

exec "${OPENROAD:-openroad}" -no_init -no_splash -exit "$here/check_floorplan.tcl"
