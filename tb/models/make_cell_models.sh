#!/bin/sh
# Simulation model of the LVT clock gate, made from the kit's RVT model
set -eu

out=${1:?usage: make_cell_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# The kit's cell reads its pins through delayed_* nets that only a timing
# simulation drives, so the model reads the pins themselves and drops the
# timing checks and the time scale.
{
    sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q;}' "$kit"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit" |
        sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' \
            -e '/wire delayed_/d' \
            -e 's/delayed_//g' \
            -e '/\/\/ Timing/,/endspecify/d'
} > "$out/ICGx1_ASAP7_75t_L.v"
