#!/bin/sh
# Planted faults for the fragment checks of parser_tb. Each fault is one substitution in a copy of the
# parser under BUILD, built without the RTL's assertions, and passes only when parser_tb fails on it.
set -u
BUILD=${BUILD:-build/unit}/parser_faults
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

plant() {
  name=$1 file=$2 expression=$3 lines=$4
  dir=$BUILD/$name
  mkdir -p "$dir"
  cp rtl/parser/parser_fifo.sv rtl/parser/parser_store.sv rtl/parser/parser.sv "$dir"/
  perl -0pi -e "$expression" "$dir/$file"
  changed=$(diff "rtl/parser/$file" "$dir/$file" | grep -c '^>')
  if [ "$changed" != "$lines" ]; then
    echo "FAIL $name: $changed lines changed in $file, expected $lines"
    return 1
  fi
  verilator --binary --timing -O2 -Wall -Wno-fatal -Wno-SYMRSVDWORD -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --timescale 1ns/1ps +define+SYNTHESIS --build-jobs "$JOBS" -CFLAGS -O0 --top-module parser_tb -Mdir "$dir/obj" \
    rtl/common/steer_pkg.sv "$dir/parser_fifo.sv" "$dir/parser_store.sv" "$dir/parser.sv" \
    rtl/parser/reassembly_unit.sv tb/unit/parser_tb.sv > "$dir/build.log" 2>&1 \
    || { echo "FAIL $name: build"; tail -20 "$dir/build.log"; return 1; }
  timeout 1200 "$dir/obj/Vparser_tb" +reassembly_only +first_failure +no_expiry_cases > "$dir/run.log" 2>&1
  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/run.log"; then
    echo "caught $name: $(grep -m1 ERROR "$dir/run.log")"
  else
    echo "FAIL $name: not caught ($(tail -1 "$dir/run.log"))"
    return 1
  fi
}

status=0
only=${ONLY:-}
run() {
  if [ -z "$only" ] || [ "$only" = "$1" ]; then plant "$@" || status=1; fi
}

run first_from_word0 parser_store.sv 's/word_index    <= start_first \? 8.d1 : 8.d0;/word_index    <= 8'"'"'d0;/' 1
run no_segment_end parser_store.sv 's/final_word && segment_record && more, 3/1'"'"'b0, 3/' 1
run report_before_write parser_store.sv 's/&& staging_count == 3.d0;/\&\& (staging_count == 3'"'"'d0 || segment_record);/' 1
run header_bytes parser.sv 's/header_bytes   <= 7.\(ip_header_end\);/header_bytes   <= 7'"'"'(ip_header_end) - 7'"'"'d4;/' 1
run short_pad parser.sv 's/fragment_pad     = 3.\(4.d8 -/fragment_pad     = 3'"'"'(4'"'"'d7 -/' 1
run key_protocol parser.sv 's/identification, l2tpv3\};/identification, 1'"'"'b0};/' 1
run limit_late parser_store.sv 's/9.d2 > 9.\(limit\)/9'"'"'d1 > 9'"'"'(limit)/; s/: 9.\(held\) \+ 9.\(chain_cells\) \+ 9.d1 > /: 9'"'"'(held) + 9'"'"'(chain_cells) > /' 2
run report_last_cell parser_store.sv 's/segment.last_cell  <= \(chain_cells == 6.d0\) \? cell_t.\(0\) : current_cell;/segment.last_cell  <= (chain_cells == 6'"'"'d0) ? cell_t'"'"'(0) : first_cell;/' 1
run handoff_offset parser_store.sv 's/end_report.start_offset <= packet_offset;/end_report.start_offset <= '"'"'0;/' 1
run tag_word_address parser_store.sv 's/staged.addr = \{first_cell, 3.d0\};/staged.addr = {first_cell, 3'"'"'d1};/' 1
run session_fields parser_store.sv 's/if \(handoff_held.session\) begin/if (1'"'"'b1) begin/' 1
run refusal_count parser_store.sv 's/free_request.count      <= chain_cells;/free_request.count      <= cell_count(stored_length);/' 1
run result_refused parser_store.sv 's/result_refused <= grant.refused;/result_refused <= 1'"'"'b0;/' 1
exit $status
