// Pass-2 control. We capture the four engines' statistics when a row leaves
// pass 1, run them through the shared unit, and once the previous group has
// issued its last beat we pulse ctl_start and then ctl_issue once per beat.
// The issue state runs on a clock gated by the registered stall. We count the
// issues the engines have taken from each row buffer, so the distributor can
// let the next group's pass 1 trail them, and a delay line behind the issue
// register frees the buffer and starts the gamma/beta read of each beat.
module smu_p2_ctrl
  import smu_pkg::*;
(
  input  logic         clk,
  input  logic         logic_rst_n,
  input  logic         scan_en,
  input  logic         stall_q,

  input  logic         row_done,
  input  logic [COUNT_BITS-1:0] row_beats,

  input  logic         st_valid,
  input  logic [7:0]   st_kind,
  input  logic [3:0]   st_nan,
  input  logic [127:0] st_sum,
  input  logic [127:0] st_sumsq,
  input  logic [39:0]  st_ref,
  input  logic [31:0]  st_blocks,

  output logic         shared_start,
  output logic [7:0]   shared_kind,
  output logic [3:0]   shared_nan,
  output logic [127:0] shared_sum,
  output logic [127:0] shared_sumsq,
  output logic [39:0]  shared_ref,
  output logic [31:0]  shared_blocks,
  input  logic         shared_done,

  output logic         ctl_start,
  output logic         ctl_issue,

  output logic         buffer_release,
  output logic         release_buffer,
  output logic [2*COUNT_BITS-1:0] issues_taken,
  output logic         gb_issue,
  output logic         gb_first,
  output logic         issue_pending
);

  // issue register to gamma/beta address register, and to the buffer release
  localparam int GB_DELAY = GB_LAG + 1 - GB_PATH;
  localparam int FREE_TAP = READ_LAG + 1;

  logic              gclk;
  logic              run;

  logic [COUNT_BITS-1:0] beats [2];
  logic              beats_write;
  logic              beats_read;

  logic              stats_full;
  logic              shared_busy;
  logic              result_ready;
  logic              start_late;
  logic              start_later;
  logic              results_locked;
  logic              launch;
  logic              compute;

  logic              active;
  logic              issue_buffer;
  logic [COUNT_BITS-1:0] taken [2];
  logic              first_pending;
  logic [COUNT_BITS-1:0] remaining;
  logic              issue_first;
  logic              issue_last;

  logic [GB_DELAY-2:0] issue_line;
  logic [GB_DELAY-2:0] first_line;
  logic [FREE_TAP-1:0] last_line;

  assign run = ~stall_q | ~logic_rst_n;

  smu_clock_gate u_gate (
    .clk     (clk),
    .en      (run),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // beat counts of the two rows in flight
  always_ff @(posedge clk) begin
    if (row_done)
      beats[beats_write] <= row_beats;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n)
      beats_write <= 1'b0;
    else if (row_done)
      beats_write <= ~beats_write;
  end

  // statistics
  always_ff @(posedge clk) begin
    if (st_valid) begin
      shared_kind <= st_kind;
      shared_nan <= st_nan;
      shared_sum <= st_sum;
      shared_sumsq <= st_sumsq;
      shared_ref <= st_ref;
      shared_blocks <= st_blocks;
    end
  end

  // The shared unit holds one result, so the next row is computed only after
  // the engines are done sampling the current one, two cycles past ctl_start.
  // Statistics that find the unit free start it in the cycle after st_valid.
  assign results_locked = result_ready | ctl_start | start_late | start_later;
  assign compute = (st_valid | stats_full) & ~shared_busy & ~results_locked;
  assign launch = result_ready & ~active & ~ctl_start;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stats_full <= 1'b0;
      shared_busy <= 1'b0;
      shared_start <= 1'b0;
      result_ready <= 1'b0;
      start_late <= 1'b0;
      start_later <= 1'b0;
    end else begin
      if (compute)
        stats_full <= 1'b0;
      else if (st_valid)
        stats_full <= 1'b1;

      if (compute)
        shared_busy <= 1'b1;
      else if (shared_done)
        shared_busy <= 1'b0;

      shared_start <= compute;

      if (shared_done)
        result_ready <= 1'b1;
      else if (launch && !stall_q)
        result_ready <= 1'b0;

      start_late <= ctl_start;
      start_later <= start_late;
    end
  end

  // issue state, frozen with pass 2
  // issue_buffer leaves reset at 1, so the first launch turns it to buffer 0.
  always_ff @(posedge gclk) begin
    if (!logic_rst_n) begin
      ctl_start <= 1'b0;
      ctl_issue <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      active <= 1'b0;
      first_pending <= 1'b0;
      remaining <= '0;
      beats_read <= 1'b0;
      issue_buffer <= 1'b1;
    end else begin
      ctl_start <= launch;
      ctl_issue <= active;
      issue_first <= active & first_pending;
      issue_last <= active & (remaining == COUNT_BITS'(1));

      if (launch) begin
        active <= 1'b1;
        first_pending <= 1'b1;
        remaining <= beats[beats_read];
        beats_read <= ~beats_read;
        issue_buffer <= ~issue_buffer;
      end else if (active) begin
        first_pending <= 1'b0;
        remaining <= remaining - COUNT_BITS'(1);
        if (remaining == COUNT_BITS'(1))
          active <= 1'b0;
      end
    end
  end

  // delay line behind the issue register
  always_ff @(posedge gclk) begin
    if (!logic_rst_n) begin
      issue_line <= '0;
      first_line <= '0;
      last_line <= '0;
    end else begin
      issue_line <= {issue_line[GB_DELAY-3:0], ctl_issue};
      first_line <= {first_line[GB_DELAY-3:0], issue_first};
      last_line <= {last_line[FREE_TAP-2:0], issue_last};
    end
  end

  assign gb_issue = issue_line[GB_DELAY-2];
  assign gb_first = first_line[GB_DELAY-2];
  assign issue_pending = |issue_line;

  // The distributor runs on the free clock, so it must see the release once.
  assign buffer_release = last_line[FREE_TAP-1] & ~stall_q;

  // Issues taken per buffer. The engines' port register takes ctl_issue at
  // every edge of gclk. A buffer's next group is launched only after the
  // release, so the clear and the count never meet.
  always_ff @(posedge gclk) begin
    if (!logic_rst_n) begin
      taken[0] <= '0;
      taken[1] <= '0;
      release_buffer <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (last_line[FREE_TAP-1] && release_buffer == 1'(buffer))
          taken[buffer] <= '0;
        else if (ctl_issue && issue_buffer == 1'(buffer))
          taken[buffer] <= taken[buffer] + COUNT_BITS'(1);
      end

      if (last_line[FREE_TAP-1])
        release_buffer <= ~release_buffer;
    end
  end

  assign issues_taken = {taken[1], taken[0]};

endmodule
