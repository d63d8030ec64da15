// Candidates in walk order between the walker and the extender, kept until their first verdict.
module hmf_candidate_queue #(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // WALKER SIDE
  input  logic        push,
  input  logic [11:0] push_candidate,
  input  logic [11:0] push_pos,
  input  logic [11:0] push_read_addr,
  output logic        full,

  // EXTENDER SIDE
  output logic        issue_valid,
  output logic [11:0] issue_candidate,
  output logic [11:0] issue_pos,
  output logic [11:0] issue_read_addr, // issue_candidate - 1
  input  logic        issue_take,
  input  logic        commit,         // oldest entry has its first verdict
  input  logic        squash,         // issue again from the oldest entry left after commit

  // OLDEST ENTRY
  output logic        empty,
  output logic [11:0] head_pos
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [11:0]         entry_candidate [DEPTH];
  logic [11:0]         entry_pos [DEPTH];
  logic [DEPTH_LOG2:0] head;
  logic [DEPTH_LOG2:0] issue;
  logic [DEPTH_LOG2:0] tail;
  logic [DEPTH_LOG2:0] head_next;
  logic                waiting;

  // ISSUE
  // With no entry waiting, a pushed candidate is issued in the cycle of its push, so its copy A
  // read leaves at the same edge as the next chain read. It enters the queue all the same and
  // stays there until its first verdict.
  assign waiting         = issue != tail;
  assign issue_valid     = waiting || push;
  assign issue_candidate = waiting ? entry_candidate[issue[DEPTH_LOG2-1:0]] : push_candidate;
  assign issue_pos       = waiting ? entry_pos[issue[DEPTH_LOG2-1:0]] : push_pos;
  assign issue_read_addr = waiting ? entry_candidate[issue[DEPTH_LOG2-1:0]] - 12'd1 : push_read_addr;

  assign full      = (tail - head) == (DEPTH_LOG2+1)'(DEPTH);
  assign empty     = tail == head;
  assign head_pos  = entry_pos[head[DEPTH_LOG2-1:0]];
  assign head_next = head + (DEPTH_LOG2+1)'(commit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      issue <= '0;
      tail  <= '0;
    end else if (clear) begin
      head  <= '0;
      issue <= '0;
      tail  <= '0;
    end else begin
      head <= head_next;
      if (squash) begin
        issue <= head_next;
      end else if (issue_take) begin
        issue <= issue + 1'b1;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_candidate[tail[DEPTH_LOG2-1:0]] <= push_candidate;
      entry_pos[tail[DEPTH_LOG2-1:0]]       <= push_pos;
    end
  end

endmodule
