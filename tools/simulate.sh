#!/bin/sh
set -u
mkdir -p "$SIM_DIR"
defines=""
for name in ${SIM_DEFINES:-}; do defines="$defines +define+$name"; done

# A timed run makes a flop unknown on a timing violation and reports every violation. A run in zero delay turns off
# the specify blocks, and the kit's SRAM wrappers then need FUNCTIONAL, because their delayed pins are driven only
# by the timing checks.
if [ -n "${SIM_SDF:-}" ]; then
    timing="-sdf ${SIM_SDF_DELAY:-max}:$SIM_TOP.$SIM_SDF_SCOPE=$SIM_SDF -tchk_xgen"
    timing="$timing -tchk_report $SIM_DIR/timing_checks.txt -tchk_report_limit 1000000"
else
    timing="-nospecify +define+FUNCTIONAL"
fi

poppy sim -f "$SIM_FILES" $timing $defines --top "$SIM_TOP" \
    --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "${SIM_CACHE:-$SIM_DIR/cache}" ${SIM_ARGS:-} \
    > "$SIM_LOG" 2>&1
