// Lane phase sequencer with block tag, search start and clock gate enables.
module hmf_lane_ctrl (
  input  logic        clk,            // ungated core clock
  input  logic        rst_n,
  input  logic [4:0]  depth,
  // DISTRIBUTOR AND MERGER
  output logic        lane_free,
  input  logic        in_valid,
  output logic        out_ready,
  output logic [12:0] out_block_len,
  input  logic        drain_start,
  input  logic        drain_done,
  output logic        busy,
  // HASH UNIT
  output logic        fill_enable,
  input  logic        fill_done,
  output logic        load_start,
  input  logic        load_done,
  input  logic [9:0]  beats,
  output logic [3:0]  tag,
  // SEARCH
  output logic        search_start,
  input  logic        search_done,
  output logic [4:0]  search_depth,
  // BIST
  input  logic        bist_active,
  input  logic        collar_active,
  // PORT OWNERSHIP
  output logic        load_phase,
  output logic        search_phase,
  // CLOCK GATE ENABLES
  output logic        lane_clock_en,
  output logic        hash_clock_en,
  output logic        search_clock_en,
  output logic        drain_clock_en,
  output logic        collar_clock_en
);

  typedef enum logic [2:0] {
    FILL     = 3'd0,
    IDLE     = 3'd1,
    LOAD     = 3'd2,
    SEARCH   = 3'd3,
    OUT_WAIT = 3'd4,
    DRAIN    = 3'd5
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   search_issued;
  logic   search_armed;

  // PHASE SEQUENCE
  always_comb begin
    phase_next = phase;
    case (phase)
      FILL:     if (fill_done) phase_next = IDLE;
      IDLE:     if (in_valid) phase_next = LOAD;
      LOAD:     if (load_done) phase_next = SEARCH;
      SEARCH:   if (search_armed && search_done) phase_next = OUT_WAIT;
      OUT_WAIT: if (drain_start) phase_next = DRAIN;
      DRAIN:    if (drain_done) phase_next = IDLE;
      default:  phase_next = FILL;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= FILL;
    end else begin
      phase <= phase_next;
    end
  end

  // BLOCK TAG AND DEPTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag          <= 4'd0;
      search_depth <= 5'd0;
    end else begin
      if (phase == LOAD && load_done) begin
        tag          <= tag + 4'd1;
        search_depth <= depth;
      end
    end
  end

  assign out_block_len = {beats, 3'b000};

  // SEARCH START AND DONE
  // Done stays high from the previous block until the search has taken the start pulse, so it only
  // counts after it has been seen low once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start  <= 1'b0;
      search_issued <= 1'b0;
      search_armed  <= 1'b0;
    end else begin
      search_start <= (phase == SEARCH) & ~search_issued;
      if (phase != SEARCH) begin
        search_issued <= 1'b0;
        search_armed  <= 1'b0;
      end else begin
        search_issued <= 1'b1;
        if (search_issued && !search_start && !search_done) begin
          search_armed <= 1'b1;
        end
      end
    end
  end

  // HEAD FILL START
  // The fill waits two cycles after reset and pauses while BIST owns the macros, so that no functional
  // access falls next to a change of the macros' BIST enable.
  logic [1:0] startup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup     <= 2'b00;
      fill_enable <= 1'b0;
    end else begin
      startup     <= {startup[0], 1'b1};
      fill_enable <= (phase_next == FILL) & startup[1] & ~bist_active & ~collar_active;
    end
  end

  // STATUS, OWNERSHIP AND GATE ENABLES
  logic lane_enable;
  logic drain_enable;
  logic collar_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_free       <= 1'b0;
      busy            <= 1'b0;
      out_ready       <= 1'b0;
      load_start      <= 1'b0;
      load_phase      <= 1'b0;
      search_phase    <= 1'b0;
      lane_enable     <= 1'b0;
      hash_clock_en   <= 1'b0;
      search_clock_en <= 1'b0;
      drain_enable    <= 1'b0;
      collar_enable   <= 1'b0;
    end else begin
      lane_free       <= (phase_next == IDLE);
      busy            <= (phase_next != IDLE);
      out_ready       <= (phase_next == OUT_WAIT);
      load_start      <= (phase == IDLE) & (phase_next == LOAD);
      load_phase      <= (phase_next == LOAD);
      search_phase    <= (phase_next == SEARCH);
      lane_enable     <= (phase_next != IDLE && phase_next != OUT_WAIT) | bist_active | collar_active;
      hash_clock_en   <= (phase_next == FILL) | (phase_next == LOAD);
      search_clock_en <= (phase_next == SEARCH);
      drain_enable    <= (phase_next == DRAIN);
      collar_enable   <= bist_active | collar_active;
    end
  end

  // The merger may read in the cycle of its drain start, and the BIST controller may issue a command in the
  // cycle after it raises bist_active, so these registered inputs also open the gates directly.
  assign lane_clock_en = lane_enable | drain_start | bist_active;
  assign drain_clock_en = drain_enable | drain_start;
  assign collar_clock_en = collar_enable | bist_active;

endmodule
