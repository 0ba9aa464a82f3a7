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

  logic             count_enable;
  logic             count_active;
  logic             write_control;
  logic [4:0]       access_step;
  logic [3:0]       conflict_step;
  logic [3:0]       chain_step;
  logic [2:0][4:0]  step;
  logic [2:0]       counter_write;
  logic [2:0][15:0] count_low;
  logic [2:0][15:0] count_high;
  logic [2:0][16:0] low_sum;
  logic [2:0]       carry_q;
  logic [2:0][31:0] counter_value;
  logic             counter_clk;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign write_control    = request & write & (addr == CSR_CONTROL);
  assign counter_write[0] = request & write & (addr == CSR_BANK_ACCESSES);
  assign counter_write[1] = request & write & (addr == CSR_CONFLICT_STALLS);
  assign counter_write[2] = request & write & (addr == CSR_CHAIN_STALLS);

  always_comb begin
    error = 1'b0;
    case (addr)
      CSR_CONTROL:         read_data = {31'd0, count_enable};
      CSR_STATUS:          read_data = {25'd0, idle, busy};
      CSR_BANK_ACCESSES:   read_data = counter_value[0];
      CSR_CONFLICT_STALLS: read_data = counter_value[1];
      CSR_CHAIN_STALLS:    read_data = counter_value[2];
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

  assign step[0] = access_step;
  assign step[1] = {1'b0, conflict_step};
  assign step[2] = {1'b0, chain_step};

  vrf_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_active | (|counter_write) | (|carry_q) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // Each counter adds in two halves, and the carry into the upper half waits
  // one cycle in a register, to keep the carry chains short. A read adds the
  // waiting carry back, so it always sees the whole count. The lower half
  // wraps at most once in 4,096 cycles, so two carries never queue.
  for (genvar c = 0; c < 3; c++) begin : gen_counter
    assign low_sum[c]       = {1'b0, count_low[c]} + 17'(step[c]);
    assign counter_value[c] = {count_high[c] + 16'(carry_q[c]), count_low[c]};

    // A write loads the counter and drops the events of its cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_low[c]  <= '0;
        count_high[c] <= '0;
        carry_q[c]    <= 1'b0;
      end else if (counter_write[c]) begin
        count_low[c]  <= write_data[15:0];
        count_high[c] <= write_data[31:16];
        carry_q[c]    <= 1'b0;
      end else begin
        count_low[c]  <= low_sum[c][15:0];
        count_high[c] <= count_high[c] + 16'(carry_q[c]);
        carry_q[c]    <= low_sum[c][16];
      end
    end
  end

endmodule
