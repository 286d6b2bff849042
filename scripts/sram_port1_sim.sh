#!/bin/bash
# ============================================================================
# sram_port1_sim.sh : ngspice run of the SRAM port-1 control logic
# ============================================================================
set -uo pipefail

fail() {
  echo "FAIL sram port1: $*"
  exit 1
}

out=${1:-build/flow/sram_port1}
mkdir -p "$out"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=${SRAM_DIR:-$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros}
cells=${SRAM_CELLS:-sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice

# PORT1_CLK=0 holds clk1 low, the tie-off that the wrapper must avoid.
# PORT1_CS lists the chip selects that the select flop powers up with.
clock=${PORT1_CLK:-1}
states=${PORT1_CS:-0 1}
vdd=1.8
limit=0.18
run_time=50n

case $clock in
  0) clock_level=0 ;;
  1) clock_level=$vdd ;;
  *) fail "PORT1_CLK is '$clock', not 0 or 1" ;;
esac
for state in $states; do
  [[ $state == [01] ]] || fail "PORT1_CS holds '$state', not 0 or 1"
done
[ -n "$states" ] || fail "PORT1_CS is empty"
command -v ngspice > /dev/null || fail "ngspice not found"
test -f "$models" || fail "no model library $models"

# ---------------------------------------------------------------- decks
# The select flop stores csb, so cs at power-up is the inverse of its data.
# Its master (a_11_624#, a_n8_115#) and slave (on, qint) latches are both forced,
# because with clk high the master holds the state and with clk low the slave.
flop=xctrl_dffs.xdff_r0_c0.xdff_buf_dff
for cell in $cells; do
  netlist=$sram_dir/spice/$cell.spice
  test -f "$netlist" || fail "no netlist $netlist"
  sed -n '/^\.SUBCKT control_logic_r /,/^\.ENDS/p' "$netlist" \
    | grep -q '^Xctrl_dffs csb cs_bar cs clk_buf vdd gnd dff_buf_array_0$' \
    || fail "control_logic_r of $cell has no select flop Xctrl_dffs"
  sed -n '/^\.subckt sky130_fd_bd_sram__openram_dff /,/^\.ends/p' "$netlist" \
    | grep -q 'a_11_624# .*a_n8_115#' \
    || fail "the flop of $cell has no node a_11_624# or a_n8_115#"

  deck=$out/$cell.sp
  {
    echo "* $cell control_logic_r, clk $clock_level V"
    echo ".lib $models tt"
    echo ".include $netlist"
    echo
    echo "vvdd  vdd  0 $vdd"
    echo "vclk  clk  0 $clock_level"
    echo "vcsb  csb  0 $vdd"
    # rbl_bl is held discharged, which drives the delay chain's input to
    # s_en high, because a deselected port keeps its precharge off and
    # nothing then holds the replica bitline up.
    echo "vrbl  rbl_bl 0 0"
    for state in $states; do
      stored=$([ "$state" = 1 ] && echo 0 || echo $vdd)
      inverse=$([ "$state" = 1 ] && echo $vdd || echo 0)
      echo
      echo "xcs$state csb clk rbl_bl s_en_cs$state p_en_bar_cs$state wl_en_cs$state clk_buf_cs$state vdd 0 control_logic_r"
      echo ".ic v(xcs$state.$flop.a_11_624#)=$inverse v(xcs$state.$flop.a_n8_115#)=$stored"
      echo ".ic v(xcs$state.$flop.on)=$inverse v(xcs$state.xctrl_dffs.xdff_r0_c0.qint)=$stored"
      echo ".meas tran cs_start_cs$state find v(xcs$state.cs) at=0"
      echo ".meas tran wl_en_max_cs$state max v(wl_en_cs$state) from=0 to=$run_time"
      echo ".meas tran s_en_max_cs$state max v(s_en_cs$state) from=0 to=$run_time"
    done
    echo
    echo ".options num_threads=1"
    echo ".tran 100p $run_time"
    echo ".meas tran vdd_end find v(vdd) at=$run_time"
    echo ".end"
  } > "$deck"
done

# ---------------------------------------------------------------- simulation
# The kit's models need ngspice's HSPICE compatibility mode. The two decks
# run side by side, one thread each.
declare -A jobs
for cell in $cells; do
  timeout 300 ngspice -b -D ngbehavior=hsa -D ng_nomodcheck "$out/$cell.sp" > "$out/$cell.log" 2>&1 &
  jobs[$cell]=$!
done
declare -A status
for cell in $cells; do
  wait "${jobs[$cell]}"
  status[$cell]=$?
done

# ---------------------------------------------------------------- results
measured() {
  awk -v name="$2" '$1 == name && $2 == "=" && $3 ~ /^-?[0-9.]+(e[-+]?[0-9]+)?$/ { print $3; exit }' "$1"
}

above() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value + 0 > limit + 0) }'
}

# The forced state counts only if cs starts within 10% of its rail.
starts_at() {
  awk -v value="$1" -v state="$2" -v vdd=$vdd \
    'BEGIN { exit !(state == 1 ? value + 0 > 0.9 * vdd : value + 0 < 0.1 * vdd) }'
}

faults=()
for cell in $cells; do
  log=$out/$cell.log
  if [ "${status[$cell]}" -ne 0 ] || [ -z "$(measured "$log" vdd_end)" ]; then
    echo "$cell: ngspice stopped (status ${status[$cell]}, see $log)"
    faults+=("no result for $cell")
    continue
  fi
  for state in $states; do
    cs=$(measured "$log" cs_start_cs$state)
    wl_en=$(measured "$log" wl_en_max_cs$state)
    s_en=$(measured "$log" s_en_max_cs$state)
    if [ -z "$cs" ] || [ -z "$wl_en" ] || [ -z "$s_en" ]; then
      echo "$cell  cs $state: measurement missing (see $log)"
      faults+=("no result for $cell cs $state")
      continue
    fi
    printf "%-34s  clk %4.2f V  cs %s  cs at start %5.3f V  wl_en max %5.3f V  s_en max %5.3f V\n" \
      "$cell" "$clock_level" "$state" "$cs" "$wl_en" "$s_en"
    if ! starts_at "$cs" "$state"; then
      faults+=("select flop of $cell did not start at cs $state")
    fi
    if above "$wl_en" $limit; then
      faults+=("wl_en above $limit V in $cell cs $state")
    fi
    if above "$s_en" $limit; then
      faults+=("s_en above $limit V in $cell cs $state")
    fi
  done
done

if [ ${#faults[@]} -gt 0 ]; then
  joined=$(printf '%s, ' "${faults[@]}")
  fail "${joined%, }"
fi
echo "PASS sram port1"
