#!/bin/sh
# Builds the throughput, credit-loss and timing probe around the locked testbench (BANKS=4 for the four-bank variant)
set -e
banks=${BANKS:-2}
build=${BUILD:-build}/probe_figures_$banks
mkdir -p $build
sed "s/STAGING_BANKS = 2;/STAGING_BANKS = $banks;/" rtl/rbp_pkg.sv > $build/rbp_pkg.sv
verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --top-module probe_figures --Mdir $build/obj -o probe -j ${JOBS:-4} \
  $build/rbp_pkg.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv sim/macros/*.sv sim/cells/*.sv \
  tb/rbp_tb_pkg.sv tb/clock_source.sv tb/link_model.sv tb/mesh_model.sv tb/ring_controller.sv tb/tb_rbp_top.sv \
  runs/probes/probe_figures.sv > $build/build.log 2>&1 || { grep -m8 -E '%Error|error:' $build/build.log; exit 1; }
