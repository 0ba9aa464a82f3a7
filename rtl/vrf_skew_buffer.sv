// ----------------------------------------------------------------------------
// vrf_skew_buffer.sv
// Read port skew entries and output register
// ----------------------------------------------------------------------------

module vrf_skew_buffer #(
  parameter int SKEW_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        xbar_valid,
  input  logic [63:0] xbar_data,
  input  logic        bypass_valid,
  input  logic [63:0] bypass_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        take
);

  logic                             out_valid_q;
  logic                             out_free;
  logic                             out_load;
  logic                             out_clk;
  logic [63:0]                      out_data_next;
  logic                             fifo_empty;
  logic                             first_to_out;
  logic                             both;
  logic                             skip;
  logic                             pop;
  logic [1:0]                       steps;
  logic [SKEW_DEPTH-1:0]            entry_valid;
  logic [SKEW_DEPTH-1:0]            entry_load;
  logic [SKEW_DEPTH-1:0]            entry_from_xbar;
  logic [SKEW_DEPTH-1:0]            entry_clk;
  logic [SKEW_DEPTH-1:0][63:0]      entry_data;
  logic [SKEW_DEPTH-1:0]            read_pointer;
  logic [SKEW_DEPTH-1:0]            write_pointer;
  logic [SKEW_DEPTH-1:0]            write_pointer_next;
  logic [SKEW_DEPTH-1:0]            read_mask;
  logic [63:0]                      head_data;

  // --------------------------------------------------------------------------
  // Port handshake
  // --------------------------------------------------------------------------

  assign out_valid = out_valid_q & rst_n;
  assign take      = out_valid & out_ready;
  assign out_free  = ~out_valid_q | take;

  // --------------------------------------------------------------------------
  // Arrival order
  // --------------------------------------------------------------------------

  // A crossbar word and a bypass word at one edge are consecutive elements,
  // and the crossbar word is the older one. A pair always takes two entry
  // positions. When its crossbar word goes straight to the output register,
  // that word's entry is skipped and not loaded, so the entry data select
  // does not depend on the port's ready, which arrives late.
  assign fifo_empty   = ~|entry_valid;
  assign both         = xbar_valid & bypass_valid;
  assign first_to_out = out_free & fifo_empty & (xbar_valid | bypass_valid);
  assign skip         = first_to_out & both;
  assign pop          = out_free & ~fifo_empty;
  assign steps        = both ? 2'd2 : {1'b0, (xbar_valid | bypass_valid) & ~first_to_out};

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  assign out_load = out_free & (~fifo_empty | xbar_valid | bypass_valid);

  always_comb begin
    if (!fifo_empty) begin
      out_data_next = head_data;
    end else if (xbar_valid) begin
      out_data_next = xbar_data;
    end else begin
      out_data_next = bypass_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ~out_free | out_load;
    end
  end

  vrf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_data_next;
  end

  // --------------------------------------------------------------------------
  // Entry pointers
  // --------------------------------------------------------------------------

  always_comb begin
    case (steps)
      2'd1:    write_pointer_next = {write_pointer[SKEW_DEPTH-2:0], write_pointer[SKEW_DEPTH-1]};
      2'd2:    write_pointer_next = {write_pointer[SKEW_DEPTH-3:0],
                                     write_pointer[SKEW_DEPTH-1:SKEW_DEPTH-2]};
      default: write_pointer_next = write_pointer;
    endcase
  end

  assign read_mask = read_pointer & {SKEW_DEPTH{pop}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= SKEW_DEPTH'(1);
      write_pointer <= SKEW_DEPTH'(1);
      entry_valid   <= '0;
    end else begin
      if (pop || skip) begin
        read_pointer <= {read_pointer[SKEW_DEPTH-2:0], read_pointer[SKEW_DEPTH-1]};
      end
      write_pointer <= write_pointer_next;
      entry_valid   <= (entry_valid & ~read_mask) | entry_load;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < SKEW_DEPTH; k++) begin : gen_entry
    localparam int PREVIOUS = (k + SKEW_DEPTH - 1) % SKEW_DEPTH;

    assign entry_load[k]      = (write_pointer[k] & (xbar_valid | bypass_valid) & ~first_to_out)
                                | (write_pointer[PREVIOUS] & both);
    assign entry_from_xbar[k] = write_pointer[k] & xbar_valid;

    vrf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[k] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clk[k]) begin
      data_q <= entry_from_xbar[k] ? xbar_data : bypass_data;
    end

    assign entry_data[k] = data_q;
  end

  // one-hot head selection
  always_comb begin
    head_data = '0;
    for (int k = 0; k < SKEW_DEPTH; k++) begin
      head_data = head_data | ({64{read_pointer[k]}} & entry_data[k]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The scheduler's credits keep every arriving word within the entries.
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
                                 ~|(entry_load & entry_valid & ~read_mask));

endmodule
