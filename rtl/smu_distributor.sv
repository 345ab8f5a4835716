// Takes beats from the drain skid buffer and sends group beats through two
// register stages to the engines' in_ ports, one slot each, as two engine
// beats of two elements. A group whose row buffer still holds an older group
// trails that group's pass 2, engine beat by engine beat. A load beat waits
// until the earlier groups are done with the gamma/beta store and then writes
// it, and a load beat inside a group is dropped.
module smu_distributor
  import smu_pkg::*;
(
  input  logic                   clk,
  input  logic                   logic_rst_n,

  input  logic                   head_valid,
  input  logic [BEAT_BITS-1:0]   head_data,
  output logic                   head_pop,

  input  logic                   buffer_release,
  input  logic                   release_buffer,
  input  logic [2*COUNT_BITS-1:0] issues_taken,
  input  logic                   issue_pending,
  input  logic                   read_pending,

  output logic [3:0]             in_valid,
  output logic [15:0]            in_tag,
  output logic [31:0]            in_scale,
  output logic [4*ENGINE_DATA_BITS-1:0] in_data,

  output logic                   row_done,
  output logic [COUNT_BITS-1:0]  row_beats,

  output logic                   store_write,
  output logic [9:0]             store_word,
  output logic [GB_BITS-1:0]     store_data,

  output logic                   load_dropped
);

  localparam int FIRST_BIT = SLOT_DATA_BITS + 10;
  localparam int LAST_BIT = SLOT_DATA_BITS + 11;

  // Beat n may go once the engines have taken the older group's issue
  // n + READ_LAG + 1, which leaves its read of beat n behind.
  localparam int TRAIL = READ_LAG + 2;

  logic                 head_first;
  logic                 head_last;
  logic                 head_load;
  logic                 in_group;
  logic [1:0]           occupancy [2];
  logic                 fill_buffer;
  logic                 store_idle;
  logic                 half;
  logic [COUNT_BITS-1:0] taken;
  logic [COUNT_BITS-1:0] need;
  logic                 need_met;
  logic                 next_met;
  logic [1:0]           first_met;
  logic                 older;
  logic                 released;
  logic                 beat_clear;
  logic                 take_load;
  logic                 take_row;

  logic                 stage_valid;
  logic                 stage_half;
  logic                 stage_load;
  logic [BEAT_BITS-1:0] stage_data;

  // head decode, slot 0 tag
  assign head_first = head_data[FIRST_BIT];
  assign head_last = head_data[LAST_BIT];
  assign head_load = head_first & head_last;

  assign store_idle = (occupancy[0] == 2'd0) & (occupancy[1] == 2'd0) & ~issue_pending & ~read_pending;

  // trailing the older group in the fill buffer
  // The counts are compared a cycle ahead to keep them off head_pop. That is
  // safe because they only grow, and after a pop the head is the next beat,
  // or a first beat that has its own flag.
  assign taken = fill_buffer ? issues_taken[COUNT_BITS +: COUNT_BITS] : issues_taken[0 +: COUNT_BITS];

  always_ff @(posedge clk) begin
    need_met <= taken >= need;
    next_met <= taken > need;
    first_met[0] <= issues_taken[0 +: COUNT_BITS] >= COUNT_BITS'(TRAIL);
    first_met[1] <= issues_taken[COUNT_BITS +: COUNT_BITS] >= COUNT_BITS'(TRAIL);
  end

  assign older = in_group ? occupancy[fill_buffer][1] : (occupancy[fill_buffer] != 2'd0);
  assign released = buffer_release & (release_buffer == fill_buffer);

  always_comb begin
    if (!older || released)
      beat_clear = 1'b1;
    else if (head_first && !half)
      beat_clear = first_met[fill_buffer];
    else if (stage_valid)
      beat_clear = next_met;
    else
      beat_clear = need_met;
  end

  // A row beat leaves the head with its second half.
  always_comb begin
    if (!head_valid)
      head_pop = 1'b0;
    else if (head_load)
      head_pop = in_group | store_idle;
    else
      head_pop = beat_clear & half;
  end

  assign take_load = head_pop & head_load & ~in_group;
  assign take_row = head_valid & ~head_load & beat_clear;

  // group and row buffer state
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      in_group <= 1'b0;
      occupancy[0] <= '0;
      occupancy[1] <= '0;
      fill_buffer <= 1'b0;
      half <= 1'b0;
      need <= COUNT_BITS'(TRAIL);
      row_done <= 1'b0;
      load_dropped <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++)
        occupancy[buffer] <= occupancy[buffer]
                             + 2'(take_row && head_first && !half && fill_buffer == 1'(buffer))
                             - 2'(buffer_release && release_buffer == 1'(buffer));

      if (take_row)
        half <= ~half;

      if (take_row && head_first)
        in_group <= 1'b1;

      if (take_row && head_last && half) begin
        in_group <= 1'b0;
        fill_buffer <= ~fill_buffer;
      end

      if (take_row && head_last && half)
        need <= COUNT_BITS'(TRAIL);
      else if (take_row)
        need <= need + COUNT_BITS'(1);

      row_done <= take_row & head_last & half;
      load_dropped <= head_pop & head_load & in_group;
    end
  end

  always_ff @(posedge clk) begin
    if (take_row && head_last && half)
      row_beats <= need + COUNT_BITS'(1 - TRAIL);
  end

  // first stage
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stage_valid <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      stage_valid <= take_row;
      stage_load <= take_load;
    end
  end

  always_ff @(posedge clk) begin
    stage_half <= half;
    stage_data <= head_data;
  end

  // second stage, half a slot per engine
  // The row's first mark goes with the first half and its last mark with the
  // second, so that every engine sees the row start and end once.
  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      in_valid <= '0;
    else
      in_valid <= {4{stage_valid}};
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      in_data[ENGINE_DATA_BITS*slot +: ENGINE_DATA_BITS] <= stage_data[SLOT_BITS*slot + ENGINE_DATA_BITS*stage_half +: ENGINE_DATA_BITS];
      in_scale[8*slot +: 8] <= stage_data[SLOT_BITS*slot + SLOT_DATA_BITS +: 8];
      in_tag[4*slot +: 4] <= {stage_data[SLOT_BITS*slot + LAST_BIT] & stage_half,
                              stage_data[SLOT_BITS*slot + FIRST_BIT] & ~stage_half,
                              stage_data[SLOT_BITS*slot + SLOT_DATA_BITS + 8 +: 2]};
    end
  end

  // store write from the first stage
  assign store_write = stage_load;
  assign store_word = {stage_data[SLOT_BITS + SLOT_DATA_BITS +: 2], stage_data[SLOT_DATA_BITS +: 8]};

  always_comb begin
    for (int slot = 0; slot < 4; slot++)
      store_data[SLOT_DATA_BITS*slot +: SLOT_DATA_BITS] = stage_data[SLOT_BITS*slot +: SLOT_DATA_BITS];
  end

endmodule
