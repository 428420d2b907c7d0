#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/checks
work=${SELFTEST_WORK:-build/checks/selftest}
mkdir -p "$work"
failures=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "selftest: $name passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "selftest: $name failed without '$pattern', see $log"
    failures=$((failures + 1))
  else
    echo "selftest: $name fails as expected: $(grep -m1 -- "$pattern" "$log")"
  fi
}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "selftest: FLOW_HOME is not set"
  exit 1
fi

# the small flat case reads only the RVT cells it instantiates, to keep the runs short
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
export LIB_SLOW="$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
export LIB_FAST="$kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz $kit/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"
export MACRO_LIBS=$kit/fakeram7_256x32.lib
export TOP_NETLIST=$cases/flat/hopea_pwe.v PORT_NETLIST=$cases/flat/pwe_port.v
export TOP_SPEF_SS=$cases/flat/hopea_pwe.spef TOP_SPEF_FF=$cases/flat/hopea_pwe.spef
export PORT_SPEF_SS=$cases/flat/pwe_port.spef PORT_SPEF_FF=$cases/flat/pwe_port.spef
export SDC_DIR=$cases/flat LANE_SHEET=$work/lane_timing.txt FLAT_WORK=$work
lef=$FLOW_HOME/platforms/asap7/lef
export TECH_LEF=$lef/asap7_tech_1x_201209.lef MACRO_LEFS=$cases/pwe_port_outline.lef
export CELL_LEFS="$lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef"

expect_failure reset_xcheck "deq_valid unknown" \
  checks/reset_xcheck --work "$work" $cases/reset_unknown.v
expect_failure scan_shift "do not shift" \
  checks/scan_shift --work "$work" $cases/scan_broken.v
# the two chains with working lockup latches must pass for the count to read 1 of 3
expect_failure scan_shift_lockup "1 of 3 chains do not shift" \
  checks/scan_shift --work "$work" $cases/scan_lockup.v
expect_failure flat_timing "core_clk .*FAIL" \
  sta -no_init -exit checks/flat_timing.tcl
expect_failure flat_timing_shift "1 register clock pins see no clock, first held/CLK" \
  env MODE=shift CORNER=SS TOP_NETLIST=$cases/flat_shift/hopea_pwe.v TOP_SPEF_SS=$cases/flat_shift/hopea_pwe.spef \
  SDC_DIR=$cases/flat_shift sta -no_init -exit checks/flat_timing.tcl
if grep -q "miss their active clock edge" "$work/flat_timing_shift.log"; then
  echo "selftest: flat_timing_shift lost the rising edge behind the open clock gate"
  failures=$((failures + 1))
fi
clock_pins=(env MODE=func CORNER=SS TOP_NETLIST=$cases/flat_clock_pins/hopea_pwe.v
  TOP_SPEF_SS=$cases/flat_clock_pins/hopea_pwe.spef SDC_DIR=$cases/flat_clock_pins)
expect_failure flat_timing_gate "core_clk .*FAIL (earliest gate/CLK" \
  "${clock_pins[@]}" sta -no_init -exit checks/flat_timing.tcl
expect_failure flat_timing_sram "sram_late/clk leads its drivers by" \
  "${clock_pins[@]}" sta -no_init -exit checks/flat_timing.tcl
if grep -q "sram_early/clk leads" "$work/flat_timing_sram.log"; then
  echo "selftest: flat_timing_sram failed the SRAM inside its window"
  failures=$((failures + 1))
fi
crossing=(env MODE=func CORNER=SS TOP_NETLIST=$cases/flat_crossing/hopea_pwe.v
  TOP_SPEF_SS=$cases/flat_crossing/hopea_pwe.spef SDC_DIR=$cases/flat_crossing)
expect_failure flat_timing_crossing "crossing from core_clk to pclk0 is timed as a single-cycle path" \
  "${crossing[@]}" sta -no_init -exit checks/flat_timing.tcl
expect_failure flat_timing_crossing_hold "crossing from core_clk to pclk0 has a hold check" \
  "${crossing[@]}" sta -no_init -exit checks/flat_timing.tcl
if grep -q "crossing from pclk0" "$work/flat_timing_crossing.log"; then
  echo "selftest: flat_timing_crossing failed the bounded crossing from pclk0"
  failures=$((failures + 1))
fi
expect_failure lane_report "outside the window" \
  sta -no_init -exit checks/lane_report.tcl
expect_failure lane_datasheet "rows missing" \
  python3 scripts/lane_datasheet.py $work/lane_timing.txt --run "the self-test" --out $work/lane_datasheet.rst
expect_failure flat_timing_input "names a missing file" \
  env PORT_SPEF_SS=$work/absent.spef sta -no_init -exit checks/flat_timing.tcl
expect_failure lane_report_input "names a missing file" \
  env PORT_SPEF_SS=$work/absent.spef sta -no_init -exit checks/lane_report.tcl
expect_failure level_figures "channel_um .*FAIL" \
  openroad -no_init -python checks/level_figures.py $cases/wide_channel.def
expect_failure handoff_input "missing input" \
  bash scripts/handoff.sh $work/absent $work/absent $work/handoff

# floorplan check, on a top that breaks the plan, and on settings that break the rules
floorplan=(make -s --no-print-directory LEVEL=hopea_pwe check-floorplan CHECK_DB=$cases/floorplan_top.def
  MACRO_LEFS="$cases/pwe_port_outline.lef $lef/fakeram7_256x32.lef")
expect_failure floorplan_lane_order "lane 1 starts at x = 20.000 um, west of the east end of lane 0" "${floorplan[@]}"
expect_failure floorplan_pclk "pclk1 stands 5.000 um from the nearest pin of lane 1" "${floorplan[@]}"
# pclk0 stands exactly one lane pitch from its lane and must pass
if grep -q "pclk0 stands" "$work/floorplan_pclk.log"; then
  echo "selftest: floorplan_pclk failed pclk0, which is beside its lane"
  failures=$((failures + 1))
fi
expect_failure floorplan_side "pin pkt_valid on the south edge, planned north" "${floorplan[@]}"
expect_failure floorplan_layer "pin ahb_hsel on M8, above M7" "${floorplan[@]}"
expect_failure floorplan_orient "macro u_sram in R270, planned R0 MX" "${floorplan[@]}"
expect_failure floorplan_halo "macro u_port1 has no keep-out" "${floorplan[@]}"
expect_failure floorplan_keep_out "cell intruder inside the keep-out of u_port0" "${floorplan[@]}"
expect_failure floorplan_count "2 instances of pwe_port, planned 8" "${floorplan[@]}"
expect_failure floorplan_chain_end "chain 1 ends on the synchroniser stage first" "${floorplan[@]}"
# chain 0 ends on a flop that takes hclk data without a second stage, which is no synchroniser
if grep -q "chain 0 ends on" "$work/floorplan_chain_end.log"; then
  echo "selftest: floorplan_chain_end failed chain 0, which ends on no synchroniser"
  failures=$((failures + 1))
fi
settings=(make -s --no-print-directory LEVEL=hopea_pwe check-settings CHECK_NETLIST=$cases/floorplan_ports.v)
if ! "${settings[@]}" > "$work/floorplan_settings_plan.log" 2>&1; then
  echo "selftest: floorplan_settings_plan failed the committed settings, see $work/floorplan_settings_plan.log"
  failures=$((failures + 1))
fi
expect_failure floorplan_settings_side "pin pclk0 planned on the north edge, the rules put it on the south edge" \
  "${settings[@]}" PIN_SIDES_hopea_pwe='north "pkt_* pclk*" south "txd* txsoc* txpar* txc*" west "ahb_* core_clk hclk rst_n scan_*"'
expect_failure floorplan_settings_layer "TOP_LAYER is M8, the rules give M7" "${settings[@]}" TOP_LAYER_hopea_pwe=M8

# the committed partition views against a build folder whose SS view differs in one byte
views=$work/views
rm -rf "$views" && mkdir -p "$views"
cp views/pwe_port/pwe_port.* views/pwe_port/pwe_port_*.lib "$views/"
if ! make -s --no-print-directory -f flow/flow.mk LEVEL=pwe_port FLOW_OUT="$views" views-check > "$work/views_check_same.log" 2>&1; then
  echo "selftest: views_check_same failed on copies of the committed views, see $work/views_check_same.log"
  failures=$((failures + 1))
fi
sed -i '0,/capacitance : /s/capacitance : /capacitance : 1/' "$views/pwe_port_SS.lib"
expect_failure views_check "pwe_port_SS.lib differs or is missing" \
  make -s --no-print-directory -f flow/flow.mk LEVEL=pwe_port FLOW_OUT="$views" views-check

# lane monitor assertions, on lanes that send from the wrong pclk edge
expect_failure lane_word_edge "lane_word_edge" \
  checks/lane_bench --work "$work" checks/lane_cases/late_word.sv
expect_failure lane_txc_rise "lane_txc_rise" \
  checks/lane_bench --work "$work" checks/lane_cases/swapped_txc.sv
expect_failure lane_txc_fall "lane_txc_fall" \
  checks/lane_bench --work "$work" checks/lane_cases/swapped_txc.sv

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL ($failures checks)"
  exit 1
fi
echo "selftest: PASS"
