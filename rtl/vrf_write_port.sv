// ----------------------------------------------------------------------------
// vrf_write_port.sv
// Write port input buffer and bypass register
// ----------------------------------------------------------------------------

module vrf_write_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        accept,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic [63:0] bypass_data
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clk;
  logic [1:0][63:0] entry;
  logic             bypass_clk;

  // --------------------------------------------------------------------------
  // Handshake and pointers
  // --------------------------------------------------------------------------

  assign in_ready = ready_q & rst_n;
  assign accept   = in_valid & in_ready;

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      ready_q       <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count         <= count_next;
      ready_q       <= (count_next != 2'd2);
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    assign entry_load[k] = accept & (write_pointer == k[0]);

    vrf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[k] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clk[k]) begin
      data_q <= in_data;
    end

    assign entry[k] = data_q;
  end

  assign head_data = read_pointer ? entry[1] : entry[0];

  // --------------------------------------------------------------------------
  // Bypass register
  // --------------------------------------------------------------------------

  vrf_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= head_data;
  end

endmodule
