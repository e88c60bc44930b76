#!/usr/bin/env bash
# Trial of the ECO stage's whole-die fallback route on a routed database, with the trunk held
# Usage: tests/cases/eco/whole_die_route.sh FLOW_DIR OUT_DIR [THREADS], from the project folder
set -euo pipefail

flow_dir=$(realpath "$1")
out_dir=$(realpath -m "$2")
threads=${3:-12}
mkdir -p "$out_dir"

export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export FLOW_SCRIPTS=$PWD/flow FLOW_DIR=$flow_dir FUNC_SDC=$PWD/constraints/func.sdc
export NETLIST=$flow_dir/1_synth.v

# Whole-die mode: no marker list, every signal wire routed again
export ECO_REROUTE_IN=$flow_dir/5_route.odb
export ECO_REROUTE_OUT=$out_dir/5_eco_routed.odb ECO_REROUTE_DRC=$out_dir/eco_drc.rpt
export ECO_REROUTE_FINAL=$out_dir/5_eco.odb EXTRACT_SPEF=$out_dir/5_eco.spef
openroad -threads "$threads" -no_init -no_splash -exit flow/eco_reroute.tcl 2>&1 | tee "$out_dir/reroute.log"

# Trunk rule on the new wires
ODB=$out_dir/5_eco.odb openroad -no_init -no_splash -exit scripts/dfm_report.tcl 2>&1 | tee "$out_dir/dfm.log"
