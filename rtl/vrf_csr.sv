// ----------------------------------------------------------------------------
// vrf_csr.sv
// Control, status and event counter registers
// ----------------------------------------------------------------------------

module vrf_csr
  import vrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // register access
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        error,
  // status and events
  input  logic [5:0]  busy,
  input  logic        idle,
  input  logic [4:0]  event_access,
  input  logic [3:0]  event_conflict,
  input  logic [3:0]  event_chain
);

  logic        count_enable;
  logic        count_active;
  logic [4:0]  access_step;
  logic [3:0]  conflict_step;
  logic [3:0]  chain_step;
  logic [31:0] bank_accesses;
  logic [31:0] conflict_stalls;
  logic [31:0] chain_stalls;
  logic        write_control;
  logic        write_accesses;
  logic        write_conflicts;
  logic        write_chains;
  logic        counter_clk;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign write_control   = request & write & (addr == CSR_CONTROL);
  assign write_accesses  = request & write & (addr == CSR_BANK_ACCESSES);
  assign write_conflicts = request & write & (addr == CSR_CONFLICT_STALLS);
  assign write_chains    = request & write & (addr == CSR_CHAIN_STALLS);

  always_comb begin
    error = 1'b0;
    case (addr)
      CSR_CONTROL:         read_data = {31'd0, count_enable};
      CSR_STATUS:          read_data = {25'd0, idle, busy};
      CSR_BANK_ACCESSES:   read_data = bank_accesses;
      CSR_CONFLICT_STALLS: read_data = conflict_stalls;
      CSR_CHAIN_STALLS:    read_data = chain_stalls;
      default: begin
        read_data = 32'd0;
        error     = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Control word
  // --------------------------------------------------------------------------

  // Bit 1 is kept free, and reads 0, for the load chaining control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
    end else if (write_control) begin
      count_enable <= write_data[0];
    end
  end

  // --------------------------------------------------------------------------
  // Event stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_active  <= 1'b0;
      access_step   <= '0;
      conflict_step <= '0;
      chain_step    <= '0;
    end else begin
      count_active  <= count_enable;
      access_step   <= count_enable ? event_access : 5'd0;
      conflict_step <= count_enable ? event_conflict : 4'd0;
      chain_step    <= count_enable ? event_chain : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  vrf_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_active | write_accesses | write_conflicts | write_chains | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // A write loads the counter and drops the events of its cycle.
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      bank_accesses   <= '0;
      conflict_stalls <= '0;
      chain_stalls    <= '0;
    end else begin
      bank_accesses   <= write_accesses ? write_data : bank_accesses + 32'(access_step);
      conflict_stalls <= write_conflicts ? write_data : conflict_stalls + 32'(conflict_step);
      chain_stalls    <= write_chains ? write_data : chain_stalls + 32'(chain_step);
    end
  end

endmodule
