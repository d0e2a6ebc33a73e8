// ============================================================================
// odp_invalidate.sv : ATS invalidation port, interlock and sweep
// ============================================================================

module odp_invalidate
  import sneffels_odp_pkg::*;
(
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 reset_n,
  input  logic                 ports_open,

  // ATS invalidation port
  input  logic                 ats_inv_valid,
  output logic                 ats_inv_ready,
  input  logic [PASID_W-1:0]   ats_inv_pasid,
  input  logic [PAGE_W-1:0]    ats_inv_page,
  input  logic                 ats_inv_all_pages,
  output logic                 ats_inv_done,

  // Slot plan
  input  logic [7:0]           next_owner,
  input  logic [7:0]           in_owner,
  output logic                 inv_probe_request,
  output logic                 inv_clear_request,
  output logic                 inv_global_active,

  // Operation fields
  output logic [PASID_W-1:0]   inv_pasid,
  output logic [PAGE_W-1:0]    inv_page,
  output logic                 clear_global,
  output logic [SET_W-1:0]     clear_set,

  output logic                 busy
);

  localparam int KIND_INV   = 5;
  localparam int KIND_CLEAR = 6;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_PAGE,
    STATE_GLOBAL
  } state_e;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // The data registers load only while ready is high. The ready register
  // falls in the edge that accepts, which takes one gate from
  // ats_inv_valid, because a registered copy would leave ready high for a
  // second invalidation.
  logic                 port_valid;
  logic                 port_ready_seen;
  logic [PASID_W-1:0]   port_pasid;
  logic [PAGE_W-1:0]    port_page;
  logic                 port_global;
  logic                 ready;
  logic                 done_pulse;
  logic                 port_accept;
  state_e               state;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid      <= 1'b0;
      port_ready_seen <= 1'b0;
      ready           <= 1'b0;
    end else begin
      port_valid      <= ats_inv_valid;
      port_ready_seen <= ready;
      if (ready && ats_inv_valid) begin
        ready <= 1'b0;
      end else if (done_pulse || (ports_open && !ready && state == STATE_IDLE && !port_accept)) begin
        ready <= ports_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      port_pasid  <= ats_inv_pasid;
      port_page   <= ats_inv_page;
      port_global <= ats_inv_all_pages;
    end
  end

  assign port_accept   = port_valid & port_ready_seen;
  assign ats_inv_ready = ready;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [SET_W:0]  planned;
  logic [SET_W:0]  issued;
  logic            last_at_in;
  logic [3:0]      last_delay;

  assign last_at_in = in_owner[KIND_CLEAR] &
                      (((state == STATE_PAGE)) |
                       ((state == STATE_GLOBAL) && (issued == 9'(CACHE_SETS - 1))));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      state      <= STATE_IDLE;
      planned    <= '0;
      issued     <= '0;
      last_delay <= '0;
      done_pulse <= 1'b0;
    end else begin
      last_delay <= {last_delay[2:0], last_at_in};
      done_pulse <= last_delay[3];
      unique case (state)
        STATE_IDLE: begin
          if (port_accept) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          planned <= '0;
          issued  <= '0;
          if (next_owner[KIND_INV]) begin
            state <= port_global ? STATE_GLOBAL : STATE_PAGE;
          end
        end
        STATE_PAGE: begin
          if (last_delay[3]) begin
            state <= STATE_IDLE;
          end
        end
        STATE_GLOBAL: begin
          if (next_owner[KIND_CLEAR]) begin
            planned <= planned + 1'b1;
          end
          if (in_owner[KIND_CLEAR]) begin
            issued <= issued + 1'b1;
          end
          if (last_delay[3]) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign ats_inv_done      = done_pulse;
  // The state leaves WAIT one edge after the probe is planned, so the planned
  // probe must withdraw the request or a second probe and clear follow.
  assign inv_probe_request = (state == STATE_WAIT) && !next_owner[KIND_INV];
  assign inv_global_active = (state == STATE_GLOBAL);
  assign inv_clear_request = (state == STATE_GLOBAL) && (planned < 9'(CACHE_SETS));

  assign inv_pasid    = port_pasid;
  assign inv_page     = port_page;
  assign clear_global = (state == STATE_GLOBAL);
  assign clear_set    = (state == STATE_GLOBAL) ? issued[SET_W-1:0] : port_page[SET_W-1:0];

  assign busy = ~reset_n | port_accept | (state != STATE_IDLE) | done_pulse | (|last_delay);

endmodule
