#!/bin/sh
# Build and run the solver unit testbench at two and three lanes
set -e
cd "$(dirname "$0")/../.."
BUILD=build/solve
FILES="rtl/kiska_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv rtl/kiska_lane.sv rtl/kiska_register_file.sv
rtl/kiska_reciprocal.sv rtl/kiska_shrink.sv rtl/kiska_solver.sv tests/unit/kiska_solver_tb.sv"

for lanes in 2 3; do
  verilator --binary --timing -j 4 --timescale 1ps/1ps --top-module kiska_solver_tb -GLANES=$lanes \
    -Mdir $BUILD/lanes$lanes $FILES > $BUILD/build_lanes$lanes.log
  $BUILD/lanes$lanes/Vkiska_solver_tb
done
