// Row sequencer. In pass 1 we count the beats of a row, pack BEATS_PER_WORD
// beats into a row-buffer word, write each block's scale into the register
// file and commit the row's record (kind, blocks, NaN flag, R and Q) to its
// buffer once R is final. ctl_start copies that record and the shared unit's
// results into one of two sets of pass-2 constants, and pass 2 counts the
// issued beats against it, reads the row back and loads the datapath inputs
// B_TO_C edges after each issue.
module smu_row_seq
  import smu_pkg::*;
(
  input  logic                      clk,
  input  logic                      pass2_clk,
  input  logic                      rst_n,
  input  logic                      stall,

  // pass-1 beat
  input  logic                      beat_valid,
  input  logic                [3:0] beat_tag,
  input  logic                [7:0] beat_scale,
  input  logic        [8*LANES-1:0] beat_data,

  // row results as they become final
  input  logic                      valid_b,
  input  logic                      last_b,
  input  logic                      row_nan,
  input  logic signed         [9:0] ref_q,
  input  logic                      valid_c,
  input  logic                      last_c,
  input  logic signed        [18:0] ref_r,

  output logic                [1:0] st_kind,
  output logic                      st_nan,
  output logic                [9:0] st_ref,
  output logic                [7:0] st_blocks,

  // pass-2 control from the port registers
  input  logic                      start,
  input  logic               [33:0] factor,
  input  logic               [31:0] mean,
  input  logic                      issue,

  // row buffer banks and register file
  output logic                [3:0] bank_ce,
  output logic                [3:0] bank_we,
  output logic                [7:0] bank_addr [4],
  output logic               [63:0] bank_wdata,
  input  logic               [63:0] bank_rdata [4],
  output logic                      rf_wen,
  output logic                [5:0] rf_waddr,
  output logic               [63:0] rf_wdata,
  output logic               [63:0] rf_wmask,
  output logic                      rf_ren,
  output logic                [5:0] rf_raddr,
  input  logic               [63:0] rf_rdata,

  // pass-2 beat to the datapath
  output logic                      p2_valid,
  output logic                [3:0] p2_tag,
  output logic                      p2_block_first,
  output logic                [7:0] p2_scale,
  output logic        [8*LANES-1:0] p2_data,
  output logic signed        [18:0] p2_ref_r,
  output logic signed         [9:0] p2_ref_q,
  output logic               [33:0] p2_factor,
  output logic               [31:0] p2_mean,
  output logic                      p2_nan
);

  localparam int BEAT_DATA = 8 * LANES;
  localparam int WORD_SHIFT = $clog2(BEATS_PER_WORD);
  localparam int BLOCK_SHIFT = $clog2(BEATS_PER_BLOCK);
  localparam int LAST_PART = BEATS_PER_WORD - 1;

  // pass-1 beat position
  logic [POSITION_BITS-1:0] fill_count;
  logic [POSITION_BITS-1:0] fill_position;
  logic               [8:0] fill_word;
  logic               [6:0] fill_block;
  logic    [WORD_SHIFT-1:0] fill_part;
  logic                     fill_buffer;

  assign fill_position = beat_tag[2] ? '0 : fill_count;
  assign fill_word = fill_position[POSITION_BITS-1:WORD_SHIFT];
  assign fill_block = fill_position[POSITION_BITS-1:BLOCK_SHIFT];
  assign fill_part = fill_position[WORD_SHIFT-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_buffer <= 1'b0;
    end else if (beat_valid) begin
      fill_count <= fill_position + POSITION_BITS'(1);
      fill_buffer <= fill_buffer ^ beat_tag[3];
    end
  end

  // word packing
  logic [LAST_PART*BEAT_DATA-1:0] packed_beats;

  always_ff @(posedge clk) begin
    for (int part = 0; part < LAST_PART; part++) begin
      if (beat_valid && fill_part == WORD_SHIFT'(part)) begin
        packed_beats[BEAT_DATA*part +: BEAT_DATA] <= beat_data;
      end
    end
  end

  // row kind and length at the last beat
  logic [1:0] fill_kind;
  logic [7:0] fill_blocks;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_tag[3]) begin
      fill_kind <= beat_tag[1:0];
      fill_blocks <= {1'b0, fill_block} + 8'd1;
    end
  end

  // statistics of the row just reduced
  always_ff @(posedge clk) begin
    if (valid_b && last_b) begin
      st_kind <= fill_kind;
      st_blocks <= fill_blocks;
      st_nan <= row_nan;
      st_ref <= ref_q;
    end
  end

  // row record, one per buffer
  // Pass 1 of a row can run while pass 2 of the row two before still reads the
  // same buffer, so the record is written only when the row's R is final. By
  // then ctl_start has copied the old row's record into the pass-2 constants.
  logic        [1:0] record_kind [2];
  logic        [7:0] record_blocks [2];
  logic              record_nan [2];
  logic signed [9:0] record_q [2];
  logic signed [18:0] record_r [2];
  logic              commit_buffer;

  always_ff @(posedge clk) begin
    if (valid_c && last_c) begin
      record_kind[commit_buffer] <= st_kind;
      record_blocks[commit_buffer] <= st_blocks;
      record_nan[commit_buffer] <= st_nan;
      record_q[commit_buffer] <= st_ref;
      record_r[commit_buffer] <= ref_r;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_buffer <= 1'b0;
    end else begin
      commit_buffer <= commit_buffer ^ (valid_c && last_c);
    end
  end

  // pass-2 constants of two rows
  // The tail of one row can still be on its way to the datapath when the next
  // row starts, so every beat picks the set of its own buffer. The length is
  // needed only until the row's last issue, which comes before the next start.
  logic              start_buffer;
  logic        [7:0] drain_blocks;
  logic        [1:0] row_kind [2];
  logic              row_nan_flag [2];
  logic signed [9:0] row_q [2];
  logic signed [18:0] row_r [2];
  logic       [33:0] row_factor [2];
  logic       [31:0] row_mean [2];

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      start_buffer <= 1'b0;
    end else begin
      start_buffer <= start_buffer ^ start;
    end
  end

  always_ff @(posedge pass2_clk) begin
    if (start) begin
      drain_blocks <= record_blocks[start_buffer];
      row_kind[start_buffer] <= record_kind[start_buffer];
      row_nan_flag[start_buffer] <= record_nan[start_buffer];
      row_q[start_buffer] <= record_q[start_buffer];
      row_r[start_buffer] <= record_r[start_buffer];
      row_factor[start_buffer] <= factor;
      row_mean[start_buffer] <= mean;
    end
  end

  // pass-2 issue
  logic [POSITION_BITS-1:0] drain_count;
  logic                     drain_buffer;
  logic    [COUNT_BITS-1:0] drain_next;
  logic                     drain_last;

  assign drain_next = {1'b0, drain_count} + COUNT_BITS'(1);
  assign drain_last = drain_next == {drain_blocks, BLOCK_SHIFT'(0)};

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drain_buffer <= 1'b0;
    end else if (issue) begin
      drain_count <= drain_last ? '0 : drain_next[POSITION_BITS-1:0];
      drain_buffer <= drain_buffer ^ drain_last;
    end
  end

  // issue stage, reads leave from here
  logic                     issue_valid;
  logic [POSITION_BITS-1:0] issue_position;
  logic               [8:0] issue_word;
  logic               [6:0] issue_block;
  logic    [WORD_SHIFT-1:0] issue_part;
  logic                     issue_buffer;
  logic                     issue_last;

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge pass2_clk) begin
    issue_position <= drain_count;
    issue_buffer <= drain_buffer;
    issue_last <= drain_last;
  end

  assign issue_word = issue_position[POSITION_BITS-1:WORD_SHIFT];
  assign issue_block = issue_position[POSITION_BITS-1:BLOCK_SHIFT];
  assign issue_part = issue_position[WORD_SHIFT-1:0];

  // row buffer banks
  // Reads wait while pass 2 is frozen, so the register after the macros keeps
  // each word until its frozen consumer has taken it.
  logic       element_read;
  logic [1:0] read_bank;

  assign element_read = issue_valid && issue_part == '0 && !stall;
  assign read_bank = {issue_buffer, issue_word[8]};

  // last beat's position and data, for a held write
  logic            held_buffer;
  logic      [8:0] held_word;
  logic      [6:0] held_block;
  logic [BEAT_DATA-1:0] held_beat;
  logic      [7:0] held_scale;

  always_ff @(posedge clk) begin
    held_buffer <= fill_buffer;
    held_word <= fill_word;
    held_block <= fill_block;
    held_beat <= beat_data;
    held_scale <= beat_scale;
  end

  // Pass 1 can fill the buffer that pass 2 is reading, so a word can fall due
  // in the bank and cycle of a read. We hold every write that meets a read for
  // one cycle. Reads and writes each come at most every BEATS_PER_WORD cycles,
  // so the next cycle has neither, and packed_beats still holds the word's
  // other beats.
  logic       word_ready;
  logic       write_held;
  logic       held;
  logic       element_write;
  logic [1:0] write_bank;
  logic [7:0] write_address;

  assign word_ready = beat_valid && fill_part == WORD_SHIFT'(LAST_PART);
  assign write_held = word_ready && element_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= write_held;
    end
  end

  assign element_write = held || (word_ready && !element_read);
  assign write_bank = held ? {held_buffer, held_word[8]} : {fill_buffer, fill_word[8]};
  assign write_address = held ? held_word[7:0] : fill_word[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic writing;
    logic reading;

    assign writing = element_write && write_bank == 2'(bank);
    assign reading = element_read && read_bank == 2'(bank);
    assign bank_ce[bank] = writing || reading;
    assign bank_we[bank] = writing;
    assign bank_addr[bank] = writing ? write_address : issue_word[7:0];
  end

  assign bank_wdata = {held ? held_beat : beat_data, packed_beats};

  // register file, block scales
  // The two ports can meet on one word, the old row reading one scale while
  // the new row writes another. We do not count on the macro's behaviour in
  // that case, so a scale write that meets a read waits one cycle. Scale reads
  // and writes each come at most every BEATS_PER_BLOCK cycles, so the next
  // one is free.
  logic       scale_ready;
  logic       scale_wait;
  logic       scale_held;
  logic [2:0] scale_byte;

  assign rf_ren = issue_valid && issue_position[BLOCK_SHIFT-1:0] == '0 && !stall;
  assign scale_ready = beat_valid && fill_position[BLOCK_SHIFT-1:0] == '0;
  assign scale_wait = scale_ready && rf_ren;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_held <= 1'b0;
    end else begin
      scale_held <= scale_wait;
    end
  end

  assign rf_wen = scale_held || (scale_ready && !rf_ren);
  assign rf_waddr = scale_held ? {1'b0, held_buffer, held_block[6:3]} : {1'b0, fill_buffer, fill_block[6:3]};
  assign rf_wdata = {8{scale_held ? held_scale : beat_scale}};
  assign scale_byte = scale_held ? held_block[2:0] : fill_block[2:0];

  assign rf_wmask = 64'hFF << {scale_byte, 3'b000};

  assign rf_raddr = {1'b0, issue_buffer, issue_block[6:3]};

  // registers after the macros, never stalled
  logic        element_read_q;
  logic  [1:0] read_bank_q;
  logic [63:0] element_word;
  logic        scale_read_q;
  logic  [2:0] scale_byte_q;
  logic  [7:0] scale_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_read_q <= 1'b0;
      scale_read_q <= 1'b0;
    end else begin
      element_read_q <= element_read;
      scale_read_q <= rf_ren;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    scale_byte_q <= issue_block[2:0];
    if (element_read_q) begin
      element_word <= bank_rdata[read_bank_q];
    end
    if (scale_read_q) begin
      scale_word <= rf_rdata[8*scale_byte_q +: 8];
    end
  end

  // two stages to the datapath
  logic                  read_valid;
  logic                  read_buffer;
  logic [WORD_SHIFT-1:0] read_part;
  logic                  read_block_first;
  logic                  read_first;
  logic                  read_last;
  logic                  word_valid;
  logic                  word_buffer;
  logic [WORD_SHIFT-1:0] word_part;
  logic                  word_block_first;
  logic                  word_first;
  logic                  word_last;

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge pass2_clk) begin
    read_buffer <= issue_buffer;
    read_part <= issue_part;
    read_block_first <= issue_position[BLOCK_SHIFT-1:0] == '0;
    read_first <= issue_position == '0;
    read_last <= issue_last;
    word_buffer <= read_buffer;
    word_part <= read_part;
    word_block_first <= read_block_first;
    word_first <= read_first;
    word_last <= read_last;
  end

  // datapath input registers, B_TO_C edges after the issue
  // The later beats of a word are held apart because the next read can
  // replace the word after the macros while one of them is frozen.
  logic [LAST_PART*BEAT_DATA-1:0] later_beats;
  logic           [BEAT_DATA-1:0] word_beat;

  always_comb begin
    word_beat = element_word[BEAT_DATA-1:0];
    for (int part = 1; part <= LAST_PART; part++) begin
      if (word_part == WORD_SHIFT'(part)) begin
        word_beat = later_beats[BEAT_DATA*(part-1) +: BEAT_DATA];
      end
    end
  end

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= word_valid;
    end
  end

  always_ff @(posedge pass2_clk) begin
    p2_tag <= {word_last, word_first, row_kind[word_buffer]};
    p2_block_first <= word_block_first;
    p2_data <= word_beat;
    p2_ref_r <= row_r[word_buffer];
    p2_ref_q <= row_q[word_buffer];
    p2_nan <= row_nan_flag[word_buffer];
    p2_factor <= row_factor[word_buffer];
    p2_mean <= row_mean[word_buffer];
    if (word_valid && word_block_first) begin
      p2_scale <= scale_word;
    end
    if (word_valid && word_part == '0) begin
      later_beats <= element_word[63:BEAT_DATA];
    end
  end

endmodule
