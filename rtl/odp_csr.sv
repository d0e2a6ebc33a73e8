// ============================================================================
// odp_csr.sv : register port, configuration and event counters
// ============================================================================

module odp_csr
  import sneffels_odp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     csr_clk,
  // The raw pin feeds both the asynchronous synchronizer here and the
  // synchronous bridge into core_clk.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     csr_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                     scan_en,
  input  logic                     csr_req,
  output logic                     csr_ack,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_W-1:0]    csr_addr,
  input  logic [CSR_DATA_W-1:0]    csr_wdata,
  output logic [CSR_DATA_W-1:0]    csr_rdata,
  input  logic                     init_done,
  input  logic                     queue_full,
  input  logic [COUNTERS-1:0]      events,
  output logic                     prefetch_enable,
  output logic [THRESHOLD_W-1:0]   threshold
);

  // --------------------------------------------------------------------------
  // Register-port clock side
  // --------------------------------------------------------------------------

  logic csr_reset_n;
  logic acknowledge;

  odp_reset_sync u_csr_reset_sync (
    .clk         (csr_clk),
    .reset_in_n  (csr_rst_n),
    .reset_out_n (csr_reset_n)
  );

  // The second synchronizer flop is the csr_ack register.
  odp_sync_bit u_acknowledge_sync (
    .clk      (csr_clk),
    .reset_n  (csr_reset_n),
    .data_in  (acknowledge),
    .data_out (csr_ack)
  );

  // --------------------------------------------------------------------------
  // Core clock side of the handshake
  // --------------------------------------------------------------------------

  logic port_reset_n;
  logic request_synced;
  logic request_delayed;
  logic core_ready;
  logic access;
  logic read_access;
  logic write_access;

  // Register-port reset in core_clk
  odp_reset_bridge u_port_reset_bridge (
    .clk         (core_clk),
    .reset_in_n  (csr_rst_n),
    .reset_out_n (port_reset_n)
  );

  // Request synchronizer
  odp_sync_bit u_request_sync (
    .clk      (core_clk),
    .reset_n  (port_reset_n),
    .data_in  (csr_req),
    .data_out (request_synced)
  );

  // One stage more on the request than on the bridged reset, so that a
  // register-port reset that falls no later than csr_req rises always reaches
  // the handshake before the request does, whichever way the synchronizers
  // resolve.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_synced;
    end
  end

  // The access fields are taken into core_clk registers in the cycle the
  // synchronized request is first seen, when the handshake already holds
  // them stable, so that every decode below starts from a core_clk register.
  // No register stores more than the low three bits of a write.
  localparam int WDATA_USED = THRESHOLD_W;

  logic                  access_write;
  logic [CSR_ADDR_W-1:0] access_addr;
  logic [WDATA_USED-1:0] access_wdata;

  always_ff @(posedge core_clk) begin
    if (request_synced && !request_delayed) begin
      access_write <= csr_write;
      access_addr  <= csr_addr;
      access_wdata <= csr_wdata[WDATA_USED-1:0];
    end
  end

  logic unused_wdata;
  assign unused_wdata = ^csr_wdata[CSR_DATA_W-1:WDATA_USED];

  // A request waits while the core is in reset or initializing. The
  // qualifier is registered because core_reset_n asserts asynchronously, and
  // the acknowledge and read-data flops must agree on whether an access took
  // place.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_reset_n & init_done;
    end
  end

  // Access strobes. An access waits out a cycle in which a counter's upper
  // half has a carry pending, so a read never sees a half-updated count.
  logic carry_pending;

  assign access       = request_delayed & ~acknowledge & core_ready & port_reset_n &
                        ~carry_pending;
  assign read_access  = access & ~access_write;
  assign write_access = access & access_write;

  // Acknowledge register
  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_delayed) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic count_enable;
  logic gate_enable;
  logic gated_clk;

  // Open in either reset, for an access, for counted events and carries
  assign gate_enable = ~core_reset_n
                     | ~port_reset_n
                     | (request_delayed & ~acknowledge)
                     | (count_enable & (|events))
                     | carry_pending;

  odp_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // Write decode
  logic control_write;
  logic threshold_write;
  logic counter_clear;

  assign control_write   = write_access & (access_addr == CSR_CONTROL);
  assign threshold_write = write_access & (access_addr == CSR_THRESHOLD);
  assign counter_clear   = write_access & (access_addr == CSR_COUNTER_CLEAR);

  // CONTROL and THRESHOLD
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      prefetch_enable <= 1'b1;
      count_enable    <= 1'b1;
      threshold       <= THRESHOLD_W'(THRESHOLD_DEFAULT);
    end else begin
      if (control_write) begin
        prefetch_enable <= access_wdata[CONTROL_PREFETCH_ENABLE];
        count_enable    <= access_wdata[CONTROL_COUNT_ENABLE];
      end
      if (threshold_write) begin
        threshold <= access_wdata[THRESHOLD_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Each counter is two 16-bit halves. The carry out of the lower half is
  // registered and added to the upper half one cycle later, which keeps the
  // carry chain to 16 bits. A clear beats an event in the same cycle. The
  // halves are packed arrays written in one process, so that no tool reads
  // them as a memory with one write port per counter.
  localparam int HALF_W = CSR_DATA_W / 2;

  logic [COUNTERS-1:0]              count;
  logic [COUNTERS-1:0][HALF_W-1:0]  counter_low;
  logic [COUNTERS-1:0][HALF_W-1:0]  counter_high;
  logic [COUNTERS-1:0]              counter_carry;

  assign count = {COUNTERS{count_enable}} & events;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n || counter_clear) begin
      counter_low   <= '0;
      counter_high  <= '0;
      counter_carry <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count[index]) begin
          counter_low[index] <= counter_low[index] + 1'b1;
        end
        if (counter_carry[index]) begin
          counter_high[index] <= counter_high[index] + 1'b1;
        end
        counter_carry[index] <= count[index] & (&counter_low[index]);
      end
    end
  end

  assign carry_pending = |counter_carry;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [CSR_DATA_W-1:0] read_value;
  logic [CSR_DATA_W-1:0] read_data;
  logic [CSR_DATA_W-1:0] setting_value;
  logic [CSR_DATA_W-1:0] counter_value;
  logic [3:0]            counter_index;
  logic                  counter_read;

  // Counters sit at consecutive words from CSR_REQUESTS
  assign counter_index = access_addr[5:2];
  assign counter_read  = (access_addr[CSR_ADDR_W-1:6] == CSR_REQUESTS[CSR_ADDR_W-1:6]) &
                         (access_addr[1:0] == 2'b00) & (counter_index < 4'(COUNTERS));

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_index == 4'(index)) begin
        counter_value = {counter_high[index], counter_low[index]};
      end
    end
  end

  // Settings and state
  always_comb begin
    setting_value = '0;
    case (access_addr)
      CSR_ID: begin
        setting_value = {ID_CODE, 8'(TRACKER_DEPTH), 8'h00};
      end
      CSR_CONTROL: begin
        setting_value[CONTROL_PREFETCH_ENABLE] = prefetch_enable;
        setting_value[CONTROL_COUNT_ENABLE]    = count_enable;
      end
      CSR_THRESHOLD: begin
        setting_value[THRESHOLD_W-1:0] = threshold;
      end
      CSR_STATUS: begin
        setting_value[STATUS_INIT_DONE]  = init_done;
        setting_value[STATUS_QUEUE_FULL] = queue_full;
      end
      default: ;
    endcase
  end

  assign read_value = counter_read ? counter_value : setting_value;

  // Reset by the register port only, so that a core reset keeps the data of
  // a raised acknowledge. A write loads zero.
  always_ff @(posedge gated_clk) begin
    if (!port_reset_n) begin
      read_data <= '0;
    end else if (read_access) begin
      read_data <= read_value;
    end else if (write_access) begin
      read_data <= '0;
    end
  end

  assign csr_rdata = read_data;

endmodule
