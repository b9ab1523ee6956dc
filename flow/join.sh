#!/bin/sh
# Join a shell netlist and a core netlist under tm_top without optimization
# usage: join.sh SHELL_JSON CORE_JSON OUT_JSON PACKAGE TOP_SOURCE
set -eu
shell=$1
core=$2
out=$3
package=$4
top=$5

mkdir -p "$(dirname "$out")"

yosys -q -l "${out%.json}.log" -p "
  read_verilog -lib -nowb +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_json $shell
  read_json $core
  read_slang $package $top --top tm_top
  hierarchy -check -top tm_top
  flatten
  tee -q -o ${out%.json}.stat.json stat -json
  write_json $out
"
