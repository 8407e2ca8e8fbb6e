#!/usr/bin/env bash
# ==== unit_synth.sh: slow-corner gatesyn runs of single units ==============

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/fma_synth"
mkdir -p "$out"

# ---- Constraints -----------------------------------------------------------

# The operands come from bank reads, about 240 ps after the edge.
period_ps=${PERIOD_PS:-1041.6}
cat > "$out/unit.sdc" <<EOF
create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 240 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_max_fanout 24 [current_design]
EOF

# ---- Libraries -------------------------------------------------------------

# Slow corner, RVT first because the first library sets the units
nldm="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for vt in RVT LVT SLVT; do
  libs+=(--lib "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  libs+=(--lib "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  libs+=(--lib "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  libs+=(--lib "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=(--lib "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done

dont_use=(--dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --dont-use 'SDF*' --dont-use 'ICG*')

# ---- Synthesis, reciprocal first -------------------------------------------

# Each unit is built once at the clock, and once for speed to show the
# shortest period that its deepest stage reaches. The FP32 units run when
# no unit is named.
missed=0
for top in ${@:-nsv_reciprocal nsv_fma nsv_fadd}; do
  sources=("$root/rtl/$top.sv")
  extra=()
  case "$top" in
    nsv_event)
      sources=("$root/rtl/nsv_pkg.sv" "$root/rtl/nsv_event.sv" "$root/rtl/nsv_fadd.sv"
               "$root/rtl/nsv_table_ram.sv" "$root/rtl/nsv_clock_gate.sv")
      extra=(--lib "$nldm/fakeram7_128x64.lib")
      ;;
    nsv_sequencer)
      sources=("$root/rtl/nsv_pkg.sv" "$root/rtl/nsv_sequencer.sv" "$root/rtl/nsv_schedule_ram.sv")
      extra=(--lib "$nldm/fakeram_256x64.lib")
      ;;
    nsv_stream_out)
      sources=("$root/rtl/nsv_pkg.sv" "$root/rtl/nsv_stream_out.sv" "$root/rtl/nsv_table_ram.sv")
      extra=(--lib "$nldm/fakeram7_128x64.lib")
      ;;
  esac

  gatesyn --top "$top" "${libs[@]}" "${extra[@]}" --threads 4 "${dont_use[@]}" \
    --sdc "$out/unit.sdc" --same-polarity --registers keep \
    --stat "$out/$top.stat" --removed "$out/$top.removed" \
    -o "$out/$top.v" "${sources[@]}" > "$out/$top.log" 2>&1

  gatesyn --top "$top" "${libs[@]}" "${extra[@]}" --threads 4 "${dont_use[@]}" \
    --sdc "$out/unit.sdc" --same-polarity --registers keep --goal speed \
    -o "$out/${top}_speed.v" "${sources[@]}" > "$out/${top}_speed.log" 2>&1

  summary=$(grep "\[FLOW-040\]" "$out/$top.log")
  speed=$(grep "\[FLOW-040\]" "$out/${top}_speed.log")
  slvt=$(awk '/_ASAP7_75t_SL$/ {count += $1} END {print count + 0}' "$out/$top.stat")
  echo "$top: ${summary#*] }"
  echo "$top: SLVT cells $slvt; for speed, ${speed#*] }"
  case "$summary" in
    *missed*) missed=1 ;;
  esac
done

exit "$missed"
