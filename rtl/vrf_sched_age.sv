// ----------------------------------------------------------------------------
// vrf_sched_age.sv
// Age matrix of read groups and write contexts
// ----------------------------------------------------------------------------

module vrf_sched_age
  import vrf_sched_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [AGES-1:0]           alloc_group,
  input  logic [AGES-1:0]           alloc_write,
  input  logic [3:0]                promote,
  output logic [AGES-1:0][AGES-1:0] older
);

  // Entries 0 to 4 are the read groups, 5 to 8 the active write contexts and
  // 9 to 12 the pending ones. Only the pairs above the diagonal are stored.
  localparam int PAIRS = AGES * (AGES - 1) / 2;

  function automatic int pair(input int row, input int column);
    return row * (2 * AGES - row - 1) / 2 + column - row - 1;
  endfunction

  logic [PAIRS-1:0]          order_q;
  logic [PAIRS-1:0]          order_next;
  logic [AGES-1:0][AGES-1:0] rows;
  logic [AGES-1:0][AGES-1:0] kept;
  logic [AGES-1:0]           fresh;

  // --------------------------------------------------------------------------
  // Full matrix
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < AGES; i++) begin
      for (int j = 0; j < AGES; j++) begin
        if (i < j) begin
          older[i][j] = order_q[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~order_q[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  // promoted pending context takes its row and column into the active entry
  always_comb begin
    for (int i = 0; i < AGES; i++) begin
      for (int j = 0; j < AGES; j++) begin
        if (i >= 5 && i < 9 && promote[(i-5)%4]) begin
          rows[i][j] = older[(i+4)%AGES][j];
        end else begin
          rows[i][j] = older[i][j];
        end
      end
    end
    for (int i = 0; i < AGES; i++) begin
      for (int j = 0; j < AGES; j++) begin
        if (j >= 5 && j < 9 && promote[(j-5)%4]) begin
          kept[i][j] = rows[i][(j+4)%AGES];
        end else begin
          kept[i][j] = rows[i][j];
        end
      end
    end
  end

  // new entries are younger than all others, and a group older than its write
  assign fresh = alloc_group | alloc_write;

  always_comb begin
    for (int i = 0; i < AGES; i++) begin
      for (int j = i + 1; j < AGES; j++) begin
        if (fresh[i] & fresh[j]) begin
          order_next[pair(i, j)] = alloc_group[i] & alloc_write[j];
        end else if (fresh[i]) begin
          order_next[pair(i, j)] = 1'b0;
        end else if (fresh[j]) begin
          order_next[pair(i, j)] = 1'b1;
        end else begin
          order_next[pair(i, j)] = kept[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q <= '0;
    end else begin
      order_q <= order_next;
    end
  end

endmodule
