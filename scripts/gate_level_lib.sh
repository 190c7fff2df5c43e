# shell functions of the gate-level checks and their selftests, which define
# fail themselves

# liberty_models OUTPUT: functions of the kit's cells at the typical corner
liberty_models() {
  local output=$1 libraries
  libraries=$(tclsh <<< 'source build/kit/kit.tcl; puts [join $kit(lib,typical)]') || fail "cannot read the kit view"
  timeout 300 yosys -q -l "${output%.v}.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $output" \
    > /dev/null 2>&1 || fail "yosys could not write the cell models (log in ${output%.v}.log)"
}

# model_check BUILD NETLIST CELLS: empty modules for the netlist's physical
# cells in BUILD/physical_cells.v, and a failure for any master without a model
model_check() {
  local build=$1 netlist=$2 cells=$3 missing
  awk '/^[[:space:]]+[A-Za-z0-9_]+ .*\(\);$/ {print $1}' "$netlist" | sort -u \
    | awk '{print "module " $1 "; endmodule"}' > "$build/physical_cells.v"
  cat "$cells" tests/scan/clock_gate_cells.v rtl/models/*.sv "$build/physical_cells.v" \
    | sed -n 's/^[[:space:]]*\(module[[:space:]]\+\|`clock_gate_cell(\)\([A-Za-z0-9_]\+\).*/\2/p' | sort -u > "$build/models.txt"
  awk '/^[[:space:]]+[A-Za-z0-9_]+ [\\A-Za-z_]/ && !/^[[:space:]]+(input|output|inout|wire|assign|module|endmodule)/ {print $1}' \
    "$netlist" | sort -u > "$build/masters.txt"
  missing=$(comm -23 "$build/masters.txt" "$build/models.txt")
  [[ -z $missing ]] || fail "no model for $(echo $missing)"
}

# expect CHECK NAME PATTERN ARGUMENTS: scripts/CHECK.sh must fail on the bad
# input NAME with a last line that matches PATTERN. Logs go to $inputs.
expect() {
  local check=$1 name=$2 pattern=$3 status verdict
  shift 3
  "scripts/$check.sh" --build "build/gate_level/${check}_$name" "$@" > "$inputs/$name.log" 2>&1
  status=$?
  verdict=$(tail -n 1 "$inputs/$name.log")
  echo "$name: $verdict"
  (( status != 0 )) || fail "the check passed on the $name input"
  [[ $verdict =~ $pattern ]] || fail "the check failed on the $name input for another reason"
}
