// ----------------------------------------------------------------------------
// vrf_sched_queue.sv
// Two-entry command queue with registered ready
// ----------------------------------------------------------------------------

module vrf_sched_queue (
  input  logic       clk,
  input  logic       rst_n,

  // sequencer
  input  logic       seq_cmd_valid,
  output logic       seq_cmd_ready,
  input  logic [2:0] seq_cmd_pipe,
  input  logic [4:0] seq_cmd_src_a,
  input  logic [4:0] seq_cmd_src_b,
  input  logic [4:0] seq_cmd_src_c,
  input  logic [2:0] seq_cmd_read_en,
  input  logic [4:0] seq_cmd_dst,
  input  logic       seq_cmd_write_en,
  input  logic [6:0] seq_cmd_count,
  output logic [5:0] seq_busy,

  // head
  input  logic       dispatch,
  output logic       head_valid,
  output logic [2:0] head_pipe,
  output logic [4:0] head_src_a,
  output logic [4:0] head_src_b,
  output logic [4:0] head_src_c,
  output logic [2:0] head_read_en,
  output logic [4:0] head_dst,
  output logic       head_write_en,
  output logic [5:0] head_last,
  output logic       empty_next
);

  localparam int WIDTH = 33;

  logic                  ready_q;
  logic [1:0]            valid_q;
  logic [1:0][WIDTH-1:0] entry_q;
  logic [5:0]            busy_q;

  logic                  accept;
  logic                  push;
  logic [WIDTH-1:0]      command;
  logic [1:0]            kept;
  logic [1:0]            valid_next;
  logic [5:0]            busy_next;
  logic [5:0]            head_count;

  // --------------------------------------------------------------------------
  // Accept
  // --------------------------------------------------------------------------

  // Pipe codes 6 and 7 are accepted and never enter the queue.
  assign accept  = seq_cmd_valid & ready_q;
  assign push    = accept & (seq_cmd_pipe < 3'd6);
  assign command = {seq_cmd_pipe, seq_cmd_src_a, seq_cmd_src_b, seq_cmd_src_c,
                    seq_cmd_read_en, seq_cmd_dst, seq_cmd_write_en, seq_cmd_count[5:0]};

  // pop, then fill the first free entry
  assign kept[0]       = dispatch ? valid_q[1] : valid_q[0];
  assign kept[1]       = valid_q[1] & ~dispatch;
  assign valid_next[0] = kept[0] | push;
  assign valid_next[1] = kept[1] | (kept[0] & push);
  assign empty_next    = ~valid_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      valid_q <= '0;
    end else begin
      ready_q <= ~valid_next[1];
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      if (dispatch | ~valid_q[0]) begin
        entry_q[0] <= (dispatch & valid_q[1]) ? entry_q[1] : command;
      end
      if (push & kept[0]) begin
        entry_q[1] <= command;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid = valid_q[0];
  assign {head_pipe, head_src_a, head_src_b, head_src_c, head_read_en,
          head_dst, head_write_en, head_count} = entry_q[0];

  // A count of 64 is held as 0, so the last element wraps to 63.
  assign head_last = head_count - 6'd1;

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      busy_next[p] = head_valid & (head_pipe == 3'(p)) & ~dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_next;
    end
  end

  assign seq_cmd_ready = ready_q & rst_n;
  assign seq_busy      = busy_q & {6{rst_n}};

endmodule
