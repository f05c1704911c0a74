// ============================================================================
// map_check.sv
// Ring and tone RAM map checks bound into the testbench
// ============================================================================

`timescale 1ns / 1ps

module map_check #(
  parameter int REPORTED = 8
) (
  input wire         core_clk,
  input wire         core_rst_n,

  input wire         in_valid,
  input wire         in_ready,
  input wire [63:0]  in_data,
  input wire [3:0]   in_symbol,
  input wire [9:0]   in_bin,

  input wire         write_valid,
  input wire         write_grant,
  input wire [9:0]   symbol_base,

  input wire [1:0]   ring_enable,
  input wire [1:0]   ring_write,
  input wire [15:0]  ring_address,
  input wire [511:0] ring_write_data,
  input wire [511:0] ring_read_data,

  input wire         tone_write_valid,
  input wire         tone_write_antenna,
  input wire [7:0]   tone_write_address,
  input wire [127:0] tone_write_data,
  input wire         tone_read_valid,
  input wire         tone_read_antenna,
  input wire [7:0]   tone_read_address,
  input wire [127:0] tone_read_data,

  input wire         tone_enable,
  input wire         tone_write,
  input wire [7:0]   tone_address,
  input wire [255:0] tone_write_word
);

  localparam int LAST_BIN      = 611;
  localparam int SYMBOL_WORDS  = 153;
  localparam int SLOTS         = 3;
  localparam int RING_WORDS    = SLOTS * SYMBOL_WORDS;
  localparam int TONES         = 200;
  localparam int TONE_ROWS     = 256;
  localparam int TONE_DEADLINE = 8;
  localparam int READ_LATENCY  = 3;

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures;

  function automatic void report_failure(input string text);
    failures++;
    if (failures <= REPORTED)
      $display("ERROR map_check: %s at core cycle %0d", text, charoite_cic_tb.core_cycle);
  endfunction

  function automatic string bin_list(input logic [255:0] data);
    return $sformatf("%016h %016h %016h %016h", data[255:192], data[191:128], data[127:64], data[63:0]);
  endfunction

  // ==========================================================================
  // Input stream
  // ==========================================================================
  // A symbol is stored when it starts at bin 0 and keeps its tag and bin
  // order. A tag error drops the symbol in progress and every bin up to the
  // next bin 0, and so does a core reset. Every fourth bin completes a word
  // that the input writer must store.

  typedef enum int {DISCARDING, IDLE, OPEN} input_state;

  typedef struct {
    int           run;
    int           word;
    logic [255:0] data;
  } word_entry;

  input_state   state;
  int           current_run;
  int           expect_bin;
  logic [3:0]   run_symbol;
  logic [255:0] word_bins;
  word_entry    words_due [$];
  bit           run_dropped [int];
  int           run_slot    [int];
  int           run_written [int];

  int accepted_bins;
  int tag_errors;
  int symbols_accepted;

  function automatic void start_symbol(input logic [3:0] symbol, input logic [63:0] data);
    current_run++;
    run_dropped[current_run] = 1'b0;
    run_written[current_run] = 0;
    run_symbol       = symbol;
    expect_bin       = 1;
    word_bins        = '0;
    word_bins[63:0]  = data;
    state            = OPEN;
  endfunction

  function automatic void accept_bin(input logic [63:0] data, input logic [3:0] symbol, input int bin);
    accepted_bins++;
    case (state)
      OPEN: begin
        if (bin == expect_bin && symbol == run_symbol) begin
          word_bins[64*(bin % 4) +: 64] = data;
          if (bin % 4 == 3)
            words_due.push_back('{run: current_run, word: bin / 4, data: word_bins});
          if (bin == LAST_BIN) begin
            symbols_accepted++;
            state = IDLE;
          end else begin
            expect_bin++;
          end
        end else begin
          tag_errors++;
          run_dropped[current_run] = 1'b1;
          state = DISCARDING;
        end
      end
      IDLE: begin
        if (bin == 0) begin
          start_symbol(symbol, data);
        end else begin
          tag_errors++;
          state = DISCARDING;
        end
      end
      default: begin
        if (bin == 0)
          start_symbol(symbol, data);
      end
    endcase
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [255:0] ring_stored [RING_WORDS];
  bit           ring_known  [RING_WORDS];
  bit           read_due    [2];
  int           read_word   [2];
  int           slot_run    [SLOTS];
  int           last_slot;
  bit           stream_due;

  int stream_writes;
  int stream_bank     [2];
  int stream_slot     [SLOTS];
  int symbols_in_slot [SLOTS];
  int wraps;
  int first_bins;
  int last_bins;
  int symbols_whole;
  int dropped_words;
  int writebacks;
  int writeback_bank    [2];
  int writeback_slot    [SLOTS];
  int writeback_antenna [2];
  int writeback_changed [4];
  int writeback_same;
  int ring_reads;
  int ring_reads_unknown;

  function automatic int slot_of(input int owner);
    int slot;

    if (run_slot.exists(owner))
      return run_slot[owner];
    if (symbol_base == 10'd0 || symbol_base == 10'd153 || symbol_base == 10'd306) begin
      slot = symbol_base / SYMBOL_WORDS;
      slot_run[slot] = owner;
      symbols_in_slot[slot]++;
      if (last_slot == 2 && slot == 0)
        wraps++;
      last_slot = slot;
    end else begin
      report_failure($sformatf("symbol_base %0d is no slot base", symbol_base));
      slot = -1;
    end
    run_slot[owner] = slot;
    return slot;
  endfunction

  function automatic bit at_pins(input word_entry entry);
    int slot;
    int word;

    slot = run_slot.exists(entry.run) ? run_slot[entry.run] : symbol_base / SYMBOL_WORDS;
    if (slot < 0 || slot >= SLOTS)
      return 1'b0;
    word = SYMBOL_WORDS * slot + entry.word;
    return ring_enable[word % 2] === 1'b1 && ring_write[word % 2] === 1'b1
           && ring_address[8*(word % 2) +: 8] == word / 2 && ring_write_data[256*(word % 2) +: 256] === entry.data;
  endfunction

  // The words of a dropped symbol that were complete before the tag error
  // may be stored or left out, but only as a whole run from the first one
  // not stored.
  function automatic void check_stream_write(inout bit taken [2]);
    word_entry    entry;
    int           owner;
    int           slot;
    int           word;
    int           bank;
    logic [255:0] data;

    while (words_due.size() > 0 && run_dropped[words_due[0].run] && !at_pins(words_due[0])) begin
      owner = words_due[0].run;
      while (words_due.size() > 0 && words_due[0].run == owner) begin
        void'(words_due.pop_front());
        dropped_words++;
      end
    end
    if (words_due.size() == 0) begin
      report_failure("input writer wrote with no word complete on the input");
      return;
    end

    entry = words_due.pop_front();
    slot  = slot_of(entry.run);
    if (slot < 0)
      return;
    word = SYMBOL_WORDS * slot + entry.word;
    bank = word % 2;
    data = ring_write_data[256*bank +: 256];
    if (ring_enable[bank] !== 1'b1 || ring_write[bank] !== 1'b1) begin
      report_failure($sformatf("word %0d (slot %0d, bins %0d to %0d) not written at bank %0d", word, slot,
                               4*entry.word, 4*entry.word + 3, bank));
      return;
    end
    taken[bank] = 1'b1;
    if (ring_address[8*bank +: 8] != word / 2) begin
      report_failure($sformatf("word %0d (slot %0d, bins %0d to %0d) written at bank %0d row %0d, not row %0d", word,
                               slot, 4*entry.word, 4*entry.word + 3, bank, ring_address[8*bank +: 8], word / 2));
      return;
    end
    if (data !== entry.data) begin
      report_failure($sformatf("word %0d (slot %0d, bins %0d to %0d) holds %s, not %s", word, slot, 4*entry.word,
                               4*entry.word + 3, bin_list(data), bin_list(entry.data)));
      return;
    end

    stream_writes++;
    stream_bank[bank]++;
    stream_slot[slot]++;
    run_written[entry.run]++;
    if (entry.word == 0)
      first_bins++;
    if (entry.word == SYMBOL_WORDS - 1) begin
      last_bins++;
      if (run_written[entry.run] == SYMBOL_WORDS)
        symbols_whole++;
    end
  endfunction

  function automatic void check_write_back(input int bank);
    int           row;
    int           word;
    logic [255:0] data;
    logic [255:0] old;
    bit           kept [2];

    row  = ring_address[8*bank +: 8];
    word = 2*row + bank;
    data = ring_write_data[256*bank +: 256];
    if (word >= RING_WORDS) begin
      report_failure($sformatf("write at bank %0d row %0d, outside the ring's %0d words", bank, row, RING_WORDS));
      return;
    end
    if (!ring_known[word]) begin
      report_failure($sformatf("write-back to word %0d, which holds no stored symbol", word));
      return;
    end
    if (slot_run[word / SYMBOL_WORDS] < 0 || run_written[slot_run[word / SYMBOL_WORDS]] != SYMBOL_WORDS) begin
      report_failure($sformatf("write-back to word %0d, in slot %0d, whose symbol is not stored whole", word,
                               word / SYMBOL_WORDS));
      return;
    end

    old  = ring_stored[word];
    kept = '{1'b1, 1'b1};
    for (int position = 0; position < 4; position++)
      for (int antenna = 0; antenna < 2; antenna++)
        if (data[64*position + 32*antenna +: 32] !== old[64*position + 32*antenna +: 32])
          kept[antenna] = 1'b0;
    if (!kept[0] && !kept[1]) begin
      report_failure($sformatf("write-back to word %0d changes both antennas: %s over %s", word, bin_list(data),
                               bin_list(old)));
      return;
    end

    writebacks++;
    writeback_bank[bank]++;
    writeback_slot[word / SYMBOL_WORDS]++;
    if (kept[0] && kept[1]) begin
      writeback_same++;
    end else begin
      writeback_antenna[kept[0] ? 1 : 0]++;
      for (int position = 0; position < 4; position++)
        if (data[64*position +: 64] !== old[64*position +: 64])
          writeback_changed[position]++;
    end
  endfunction

  // Read data of the macro follows the edge that takes the read.
  function automatic void check_ring_reads();
    for (int bank = 0; bank < 2; bank++)
      if (read_due[bank]) begin
        read_due[bank] = 1'b0;
        if (!ring_known[read_word[bank]]) begin
          ring_reads_unknown++;
        end else if (ring_read_data[256*bank +: 256] !== ring_stored[read_word[bank]]) begin
          report_failure($sformatf("read of word %0d returned %s, not %s", read_word[bank],
                                   bin_list(ring_read_data[256*bank +: 256]), bin_list(ring_stored[read_word[bank]])));
        end else begin
          ring_reads++;
        end
      end
  endfunction

  function automatic void check_ring_pins();
    bit taken [2];
    int word;

    check_ring_reads();
    taken = '{1'b0, 1'b0};
    if (stream_due)
      check_stream_write(taken);
    for (int bank = 0; bank < 2; bank++) begin
      if (ring_enable[bank] !== 1'b1)
        continue;
      word = 2*ring_address[8*bank +: 8] + bank;
      if (ring_write[bank] === 1'b1) begin
        if (!taken[bank])
          check_write_back(bank);
        if (word < RING_WORDS) begin
          ring_stored[word] = ring_write_data[256*bank +: 256];
          ring_known[word]  = 1'b1;
        end
      end else if (word >= RING_WORDS) begin
        report_failure($sformatf("read at bank %0d row %0d, outside the ring", bank, word / 2));
      end else begin
        read_due[bank]  = 1'b1;
        read_word[bank] = word;
      end
    end
  endfunction

  // ==========================================================================
  // Tone RAM
  // ==========================================================================
  // tone_stored holds each row as the map gives it from the estimator's
  // writes. Antenna 1's half reaches the macro only with the merge write.

  typedef struct {
    longint       cycle;
    int           antenna;
    int           row;
    logic [255:0] data;
  } tone_entry;

  typedef struct {
    longint       cycle;
    int           antenna;
    int           row;
    bit           known;
    logic [127:0] data;
  } read_entry;

  logic [255:0] tone_stored      [TONE_ROWS];
  bit           tone_known       [TONE_ROWS];
  bit           tone_row_written [TONE_ROWS];
  tone_entry    tone_due         [$];
  read_entry    reads_due        [$];
  logic [127:0] held_data;
  int           hold_left;

  int tone_writes     [2];
  int tone_delay_low  [2];
  int tone_delay_high [2];
  int tone_reads      [2];
  int tone_reads_unknown;
  int tone_held;
  int tone_rows;
  int tone_lost;

  function automatic void follow_estimator();
    int           row;
    logic [255:0] data;

    row = tone_write_address;
    if (row >= TONES) begin
      report_failure($sformatf("estimator wrote tone %0d, above the %0d tones", row, TONES));
      return;
    end
    if (tone_write_antenna == 1'b0) begin
      data = {128'd0, tone_write_data};
    end else begin
      if (!tone_known[row])
        report_failure($sformatf("antenna 1 response of tone %0d before antenna 0's", row));
      data = {tone_write_data, tone_stored[row][127:0]};
    end
    tone_stored[row] = data;
    tone_known[row]  = tone_write_antenna == 1'b0 || tone_known[row];
    tone_due.push_back('{cycle: charoite_cic_tb.core_cycle, antenna: tone_write_antenna, row: row, data: data});
  endfunction

  function automatic void check_tone_pins();
    tone_entry entry;
    int        delay;

    while (tone_due.size() > 0 && charoite_cic_tb.core_cycle - tone_due[0].cycle > TONE_DEADLINE) begin
      entry = tone_due.pop_front();
      report_failure($sformatf("antenna %0d response of tone %0d not written within %0d cycles", entry.antenna,
                               entry.row, TONE_DEADLINE));
    end
    if (tone_enable !== 1'b1 || tone_write !== 1'b1)
      return;

    if (tone_address >= TONES)
      report_failure($sformatf("tone RAM written at unused row %0d", tone_address));
    if (tone_due.size() == 0) begin
      report_failure($sformatf("tone RAM written at row %0d with no response due", tone_address));
      return;
    end
    entry = tone_due.pop_front();
    if (tone_address != entry.row || tone_write_word !== entry.data) begin
      report_failure($sformatf("antenna %0d response of tone %0d written as %032h %032h at row %0d, not %032h %032h",
                               entry.antenna, entry.row, tone_write_word[255:128], tone_write_word[127:0],
                               tone_address, entry.data[255:128], entry.data[127:0]));
      return;
    end

    delay = charoite_cic_tb.core_cycle - entry.cycle;
    tone_writes[entry.antenna]++;
    if (tone_writes[entry.antenna] == 1 || delay < tone_delay_low[entry.antenna])
      tone_delay_low[entry.antenna] = delay;
    if (delay > tone_delay_high[entry.antenna])
      tone_delay_high[entry.antenna] = delay;
    if (!tone_row_written[entry.row]) begin
      tone_row_written[entry.row] = 1'b1;
      tone_rows++;
    end
  endfunction

  function automatic void follow_resampler();
    int row;

    row = tone_read_address;
    if (row >= TONES) begin
      report_failure($sformatf("resampler read tone %0d, above the %0d tones", row, TONES));
      return;
    end
    reads_due.push_back('{cycle: charoite_cic_tb.core_cycle + READ_LATENCY, antenna: tone_read_antenna, row: row,
                          known: tone_known[row], data: tone_stored[row][128*tone_read_antenna +: 128]});
  endfunction

  // The resampler takes one cell-port of a tone a cycle, so a read's half
  // must stay on tone_read_data for three more cycles unless the next read
  // returns first.
  function automatic void check_tone_reads();
    read_entry entry;
    bit        returned;

    returned = 1'b0;
    while (reads_due.size() > 0 && reads_due[0].cycle <= charoite_cic_tb.core_cycle) begin
      entry    = reads_due.pop_front();
      returned = 1'b1;
      if (!entry.known)
        tone_reads_unknown++;
      else if (tone_read_data !== entry.data)
        report_failure($sformatf("read of tone %0d antenna %0d returned %032h, not %032h", entry.row, entry.antenna,
                                 tone_read_data, entry.data));
      else
        tone_reads[entry.antenna]++;
    end

    if (returned) begin
      hold_left = 3;
      held_data = tone_read_data;
    end else if (hold_left > 0) begin
      hold_left--;
      if (tone_read_data !== held_data)
        report_failure($sformatf("tone_read_data changed to %032h %0d cycles after its read returned %032h",
                                 tone_read_data, 3 - hold_left, held_data));
      else
        tone_held++;
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The block registers core_rst_n, so a request made in the cycle after an
  // edge that samples it low never reaches a macro. Whatever is still due
  // when the reset ends was cut by it: its words and tone rows are no
  // longer known.

  function automatic void enter_reset();
    if (state == OPEN)
      run_dropped[current_run] = 1'b1;
    state = DISCARDING;
    reads_due.delete();
    hold_left = 0;
  endfunction

  function automatic void leave_reset();
    foreach (words_due[index])
      run_dropped[words_due[index].run] = 1'b1;
    words_due.delete();
    foreach (tone_due[index])
      tone_known[tone_due[index].row] = 1'b0;
    tone_lost += tone_due.size();
    tone_due.delete();
  endfunction

  // ==========================================================================
  // Edges
  // ==========================================================================

  int reset_edges;
  bit armed;
  bit reset_before;
  bit in_reset;

  initial begin
    failures         = 0;
    reset_edges      = 0;
    armed            = 1'b0;
    reset_before     = 1'b1;
    in_reset         = 1'b1;
    stream_due       = 1'b0;
    state            = DISCARDING;
    current_run      = 0;
    last_slot        = -1;
    read_due         = '{1'b0, 1'b0};
    slot_run         = '{-1, -1, -1};
    hold_left        = 0;
    foreach (ring_known[word])
      ring_known[word] = 1'b0;
    foreach (tone_known[row]) begin
      tone_known[row]       = 1'b0;
      tone_row_written[row] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!armed) begin
      if (core_rst_n !== 1'b1)
        reset_edges++;
      armed = reset_edges == 2;
    end else begin
      if ($isunknown({ring_enable, tone_enable}) || $isunknown(ring_write & ring_enable)
          || (tone_enable === 1'b1 && $isunknown(tone_write)))
        report_failure("macro enable or write unknown");
      if ($isunknown({write_valid, write_grant, tone_write_valid, tone_read_valid}))
        report_failure("ring or tone request unknown");

      check_ring_pins();
      check_tone_pins();
      check_tone_reads();

      if (core_rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1)
        accept_bin(in_data, in_symbol, in_bin);
      if (tone_write_valid === 1'b1 && !reset_before)
        follow_estimator();
      if (tone_read_valid === 1'b1 && !reset_before)
        follow_resampler();
      stream_due = write_valid === 1'b1 && write_grant === 1'b1 && !reset_before;

      if (core_rst_n !== 1'b1) begin
        if (!in_reset)
          enter_reset();
        in_reset = 1'b1;
      end else if (in_reset) begin
        leave_reset();
        in_reset = 1'b0;
      end
    end
    reset_before = core_rst_n !== 1'b1;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    int left;

    if (!armed)
      report_failure("no core reset seen, nothing checked");
    left = 0;
    foreach (words_due[index])
      if (!run_dropped[words_due[index].run])
        left++;
    if (left > 0)
      report_failure($sformatf("%0d words complete on the input never written", left));
    if (tone_due.size() > 0)
      report_failure($sformatf("%0d tone responses never written", tone_due.size()));

    $display("map_check: input %0d bins, %0d symbols whole, %0d tag errors", accepted_bins, symbols_accepted,
             tag_errors);
    $display("map_check: stream writes %0d, bank 0 %0d, bank 1 %0d, slot 0 %0d, slot 1 %0d, slot 2 %0d",
             stream_writes, stream_bank[0], stream_bank[1], stream_slot[0], stream_slot[1], stream_slot[2]);
    $display("map_check: symbols in slot 0 %0d, slot 1 %0d, slot 2 %0d, wraps %0d, whole %0d, words dropped %0d",
             symbols_in_slot[0], symbols_in_slot[1], symbols_in_slot[2], wraps, symbols_whole, dropped_words);
    $display("map_check: first bins %0d, last bins %0d", first_bins, last_bins);
    $display("map_check: write-backs %0d, bank 0 %0d, bank 1 %0d, antenna 0 %0d, antenna 1 %0d, unchanged %0d",
             writebacks, writeback_bank[0], writeback_bank[1], writeback_antenna[0], writeback_antenna[1],
             writeback_same);
    $display("map_check: write-back slots %0d %0d %0d, changed bins by position %0d %0d %0d %0d",
             writeback_slot[0], writeback_slot[1], writeback_slot[2], writeback_changed[0], writeback_changed[1],
             writeback_changed[2], writeback_changed[3]);
    $display("map_check: ring reads %0d, of words never written %0d", ring_reads, ring_reads_unknown);
    $display("map_check: tone writes antenna 0 %0d (%0d to %0d cycles), antenna 1 %0d (%0d to %0d cycles), rows %0d, cut by reset %0d",
             tone_writes[0], tone_delay_low[0], tone_delay_high[0], tone_writes[1], tone_delay_low[1],
             tone_delay_high[1], tone_rows, tone_lost);
    $display("map_check: tone reads antenna 0 %0d, antenna 1 %0d, of rows not written %0d, cycles held %0d",
             tone_reads[0], tone_reads[1], tone_reads_unknown, tone_held);
    $display("map_check: %0d failures", failures);
    if (failures != 0)
      $error("map_check failed");
    $display("map_check: %s", failures == 0 ? "PASS" : "FAIL");
  end

endmodule

bind charoite_cic_tb map_check u_map_check (
  .core_clk           (core_clk),
  .core_rst_n         (core_rst_n),
  .in_valid           (in_valid),
  .in_ready           (in_ready),
  .in_data            (in_data),
  .in_symbol          (in_symbol),
  .in_bin             (in_bin),
  .write_valid        (dut.write_valid),
  .write_grant        (dut.write_grant),
  .symbol_base        (dut.u_sequencer.symbol_base),
  .ring_enable        ({dut.u_ring_bank1.u_macro.ce_in, dut.u_ring_bank0.u_macro.ce_in}),
  .ring_write         ({dut.u_ring_bank1.u_macro.we_in, dut.u_ring_bank0.u_macro.we_in}),
  .ring_address       ({dut.u_ring_bank1.u_macro.addr_in, dut.u_ring_bank0.u_macro.addr_in}),
  .ring_write_data    ({dut.u_ring_bank1.u_macro.wd_in, dut.u_ring_bank0.u_macro.wd_in}),
  .ring_read_data     ({dut.u_ring_bank1.u_macro.rd_out, dut.u_ring_bank0.u_macro.rd_out}),
  .tone_write_valid   (dut.tone_write_valid),
  .tone_write_antenna (dut.tone_write_antenna),
  .tone_write_address (dut.tone_write_address),
  .tone_write_data    (dut.tone_write_data),
  .tone_read_valid    (dut.tone_read_valid),
  .tone_read_antenna  (dut.tone_read_antenna),
  .tone_read_address  (dut.tone_read_address),
  .tone_read_data     (dut.tone_read_data),
  .tone_enable        (dut.u_tone.u_macro.ce_in),
  .tone_write         (dut.u_tone.u_macro.we_in),
  .tone_address       (dut.u_tone.u_macro.addr_in),
  .tone_write_word    (dut.u_tone.u_macro.wd_in)
);
