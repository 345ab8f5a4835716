package smu_pkg;

  // lanes per engine (elements per cycle per row)
  localparam int LANES = 2;
  localparam int BEATS_PER_WORD = 8 / LANES;
  localparam int BEATS_PER_BLOCK = 32 / LANES;

  // engine beat counts and positions, sized for 4,096-element rows
  localparam int ROW_BEATS = 4096 / LANES;
  localparam int POSITION_BITS = $clog2(ROW_BEATS);
  localparam int COUNT_BITS = POSITION_BITS + 1;

  // Stream and store widths are fixed by the ports and do not follow LANES.
  // A slot holds four elements, and the top splits it into two engine beats
  // on the way in and gathers them again on the way out, so the top as built
  // needs LANES = 2. The engine itself builds at LANES = 2 or 4.
  localparam int SLOT_ELEMENTS = 4;
  localparam int SLOT_DATA_BITS = 8 * SLOT_ELEMENTS;
  localparam int SLOT_BITS = SLOT_DATA_BITS + 12;
  localparam int BEAT_BITS = 4 * SLOT_BITS;
  localparam int GB_BITS = 32 * SLOT_ELEMENTS;

  // engine port widths
  localparam int ENGINE_DATA_BITS = 8 * LANES;
  localparam int ENGINE_GB_BITS = 32 * LANES;

  // tag kinds
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_SOFTMAX = 2'd1;
  localparam logic [1:0] KIND_LAYERNORM = 2'd2;
  localparam logic [1:0] KIND_RMSNORM = 2'd3;

  // Engine pass-2 contract with the top. GB_LAG is the number of unfrozen
  // edges from the edge at which the engine's ctl_issue port register takes a
  // beat to the edge at which its gb_data port register must take that beat's
  // gamma and beta. READ_LAG bounds the unfrozen edges from that same issue
  // edge to the engine's last macro read for the beat.
  localparam int GB_LAG = 10;
  localparam int READ_LAG = 3;

  // Top gamma/beta path, address register to engine gb_data port register:
  // macro, capture with the column pair selected, spine, engine port. Every
  // beat reads its own word, so the path is the same for both beats of a word.
  localparam int GB_PATH = 4;

  // Inside the engine the pass-2 datapath takes a beat from registers loaded
  // B_TO_C edges after the ctl_issue port register, and wants the beat's gamma
  // and beta (the gb_data port register) GB_LAG - B_TO_C edges after that.
  localparam int B_TO_C = 4;

endpackage
