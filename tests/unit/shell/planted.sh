#!/bin/sh
# =============================================================================
# planted.sh : shell tests must fail on planted faults
# =============================================================================
set -u

OUT=$1
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
caught=0
missed=0

plant() {
  name=$1 file=$2 from=$3 to=$4 test=$5
  copy=$OUT/$name/rtl
  rm -rf "$OUT/$name"
  mkdir -p "$copy"
  cp -r "$ROOT/rtl/shell" "$ROOT/rtl/host" "$copy/"
  sed -i "s|$from|$to|" "$copy/shell/$file"
  if cmp -s "$ROOT/rtl/shell/$file" "$copy/shell/$file"; then
    echo "MISSED $name: fault did not apply"
    missed=$((missed + 1))
    return
  fi
  if make -C "$HERE" --no-print-directory "$test" RTL="$copy" BUILD="$OUT/$name" > "$OUT/$name/log" 2>&1; then
    echo "MISSED $name: $test still passes"
    missed=$((missed + 1))
  else
    echo "caught $name by $test: $(grep -m1 'FAIL' "$OUT/$name/log")"
    caught=$((caught + 1))
  fi
}

mkdir -p "$OUT"
plant word_as_tick     tsf_accept_decoder.sv    "width_d >= 4'd8"                     "width_d >= 4'd9"                 decoder
plant late_ignored     tsf_accept_decoder.sv    "pulse_width_d + 4'(late_q)"          "pulse_width_d"                   decoder
plant accept_at_end    tsf_accept_decoder.sv    "arrival      = accept_open_q"        "arrival      = 1'b0 \&\& accept_open_q" decoder
plant landing_restarts tsf_accept_decoder.sv    "realign \&\& !mark_landing_early_q"  "realign \&\& !(rise_age_q >= 5'(EARLY_AGE) \&\& rise_age_q < 5'(EARLY_AGE + 10))" decoder_drift_jitter_realign
plant held_dropped     tsf_accept_decoder.sv    "expired \&\& all_near \&\& !regridded"  "1'b0 \&\& !regridded"          decoder_boundary_share_seeds
plant quiet_ignored    tsf_accept_decoder.sv    "arrival_near = accept_late_q ? early_near_q : late_near_q" "arrival_near = 1'b1" decoder_drift_jitter_realign
plant break_forgets    tsf_accept_decoder.sv    "(grid_off_d \&\& grid_lost_q)"       "grid_lost_q"                     decoder
plant word_runs_on     tsf_accept_decoder.sv    "if (any_error) word_active_q"        "if (line_error_q) word_active_q" decoder
plant dead_substitute  tsf_reference_monitor.sv "else if (!link_seen\[link_q\])"      "else if (1'b0)"                  shell
plant host_clears_pll  tsf_shell.sv             ".board_reset     (board_reset),"     ".board_reset     (host_reset),"  shell
plant half_bit         tsf_output_links.sv      "1'(half),"                           "1'(1 - half),"                   output_links
plant crc_init         tsf_output_links.sv      "momentum_crc_q\[lane\] <= FRAME_CRC_INIT;" "momentum_crc_q[lane] <= 8'h00;" output_links
plant realign_count    tsf_accept_decoder.sv    "mark_tick_q <= mark_number_q - 16'd1;" "mark_tick_q <= mark_number_q;" decoder
plant follow_always    tsf_accept_decoder.sv    "TOLERANCE   = PERIOD / 2"           "TOLERANCE   = 1"                decoder
plant judge_unlocked   tsf_reference_monitor.sv "(lock_window_q && lock_host)"       "1'b1"                            shell
plant early_return     tsf_reference_monitor.sv "live_windows_q >= return_delay"     "live_windows_q >= 16'd8"         outage
plant confirm_late     tsf_accept_decoder.sv    "confirmed_q && next_confirmed_q"    "confirmed_q"                     decoder
plant copy_no_jump     tsf_output_links.sv      "else if (tick_jump) tick_phase"      "else if (1'b0) tick_phase"       output_links
plant read_unarmed     tsf_output_links.sv      "read_armed_q && linker_present_q"    "linker_present_q"                output_links
plant mode_ignored     tsf_reference_monitor.sv "else if (window_end) mode_q <= mode" "else if (1'b0) mode_q <= mode"   shell
plant mask_ignored     tsf_reference_monitor.sv "assign choice = preferred_live != '0 ? first_preferred : first_live" "assign choice = first_live" shell
plant move_unchecked   tsf_tick_reload.sv       "if (check_q && in_place_q) begin"    "if (check_q) begin"              outage
plant ticks_ignored    tsf_tick_reload.sv       "unique case (error_ticks_q)"         "unique case (8'd0)"              outage
plant no_jump_hold     tsf_shell.sv             "jump_hold_q != '0;"                 "1'b0;"                           outage

echo "$caught caught, $missed missed"
test "$missed" -eq 0
