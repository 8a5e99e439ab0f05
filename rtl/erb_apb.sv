// ============================================================================
// erb_apb.sv : APB3 register port, core registers and counters
// ============================================================================
module erb_apb
  import erb_pkg::*;
(
  // Register port, pclk
  input  logic            pclk,
  input  logic            presetn,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  // Register fields are at most 16 bits wide.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  // Core side, clk
  input  logic            clk,
  input  logic            rst_n,
  output logic [3:0][3:0] credit_limit,
  output logic [15:0]     timeout,
  output logic [8:0]      max_cells,
  input  logic [3:0][7:0] al_count,
  input  logic [3:0][6:0] cq_free,
  input  logic [3:0]      ev_crc_error,
  input  logic [3:0]      ev_no_credit,
  input  logic            ev_cell_in,
  input  logic            ev_closed_drop,
  input  logic            ev_error,
  input  logic            ev_timeout,
  input  logic            ev_pkt_out,
  input  logic            ev_pkt_discard
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CREDIT_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT      = 12'h020;
  localparam logic [11:0] ADDR_MAX_CELLS    = 12'h024;
  localparam logic [11:0] ADDR_FREE_CELLS   = 12'h030;
  localparam logic [11:0] ADDR_CQ_FREE      = 12'h034;
  localparam logic [11:0] ADDR_COUNTERS     = 12'h040;

  localparam logic [31:0] ID_VALUE          = 32'h4552_4201;
  localparam logic [3:0]  CREDIT_RESET      = 4'd8;
  localparam logic [15:0] TIMEOUT_RESET     = 16'h0100;
  localparam logic [8:0]  MAX_CELLS_RESET   = 9'd192;
  localparam int          NUM_COUNTERS      = 14;

  // ==========================================================================
  // Register port side (pclk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port reset
  // --------------------------------------------------------------------------
  logic port_rst_n;

  erb_reset_sync u_port_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Handshake synchronizers
  // --------------------------------------------------------------------------
  // The acknowledge crosses inverted, so that the synchronizer's reset value
  // reads as a raised acknowledge. After a port reset no request is raised
  // until the core's real acknowledge has been seen low. The core state
  // reads as "in reset" for the same two cycles.
  logic ack_n;
  logic core_ready;
  logic ack_n_port;
  logic core_ready_port;
  logic ack_port;

  erb_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (port_rst_n),
    .d     (ack_n),
    .q     (ack_n_port)
  );

  erb_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (port_rst_n),
    .d     (core_ready),
    .q     (core_ready_port)
  );

  assign ack_port = !ack_n_port;

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // The request fields are loaded only with the request edge and have no
  // reset, so they stay stable while the core may still sample them after a
  // port reset.
  logic        req_n;
  logic        port_waiting;
  logic [11:0] req_addr;
  logic        req_write;
  logic [15:0] req_wdata;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        transfer_start;
  logic        raise_request;
  logic        read_return;
  logic        prdata_load;
  logic        prdata_clk;
  logic        request_clk;

  assign transfer_start = apb_psel && !(apb_penable && apb_pready) && !port_waiting && !ack_port;
  assign raise_request  = transfer_start && core_ready_port;

  always_ff @(posedge pclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_n        <= 1'b1;
      port_waiting <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (transfer_start && !core_ready_port) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      if (raise_request) begin
        req_n        <= 1'b0;
        port_waiting <= 1'b1;
      end

      if (port_waiting && !core_ready_port) begin
        req_n        <= 1'b1;
        port_waiting <= 1'b0;
        apb_pready   <= 1'b1;
        apb_pslverr  <= 1'b1;
      end else if (port_waiting && ack_port) begin
        req_n        <= 1'b1;
        port_waiting <= 1'b0;
        apb_pready   <= 1'b1;
        apb_pslverr  <= resp_error;
      end
    end
  end

  // Read data
  // Every completion loads it, with the response after an acknowledge and
  // zero after a refusal.
  assign read_return = port_waiting && core_ready_port && ack_port;
  assign prdata_load = (transfer_start && !core_ready_port) || (port_waiting && (!core_ready_port || ack_port));

  erb_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (prdata_load),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_return ? resp_rdata : 32'd0;
    end
  end

  // Request fields
  erb_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (raise_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr  <= apb_paddr;
    req_write <= apb_pwrite;
    req_wdata <= apb_pwdata[15:0];
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // The request also crosses inverted. After a core reset it reads as raised
  // until the real level arrives, so a request left over from before the
  // reset is never served.
  logic req_n_core;
  logic request_up;

  erb_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_n),
    .q     (req_n_core)
  );

  assign request_up = !req_n_core;

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------
  logic [NUM_COUNTERS-1:0][31:0] event_count;
  logic [31:0]                   read_data;
  logic                          read_valid;
  logic                          writable;
  logic [1:0]                    link_index;
  logic                          counter_hit;

  // Counters sit at 0x040 to 0x074, so address bits 5:2 give the index.
  assign link_index  = req_addr[3:2];
  assign counter_hit = (req_addr[11:6] == ADDR_COUNTERS[11:6]) && (req_addr[5:2] < 4'(NUM_COUNTERS)) && (req_addr[1:0] == 2'b00);

  always_comb begin
    read_data  = '0;
    read_valid = 1'b1;
    writable   = 1'b0;
    case (req_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CREDIT_LIMIT,
      ADDR_CREDIT_LIMIT + 12'h004,
      ADDR_CREDIT_LIMIT + 12'h008,
      ADDR_CREDIT_LIMIT + 12'h00C: begin
        read_data = {28'd0, credit_limit[link_index]};
        writable  = 1'b1;
      end
      ADDR_TIMEOUT: begin
        read_data = {16'd0, timeout};
        writable  = 1'b1;
      end
      ADDR_MAX_CELLS: begin
        read_data = {23'd0, max_cells};
        writable  = 1'b1;
      end
      ADDR_FREE_CELLS: begin
        read_data = al_count;
      end
      ADDR_CQ_FREE: begin
        read_data = {1'b0, cq_free[3], 1'b0, cq_free[2], 1'b0, cq_free[1], 1'b0, cq_free[0]};
      end
      default: begin
        if (counter_hit) begin
          read_data = event_count[req_addr[5:2]];
        end else begin
          read_valid = 1'b0;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake and registers
  // --------------------------------------------------------------------------
  // After a core reset the port side may still raise a request from its
  // stale view of core_ready, up to three pclk edges after the reset asserts
  // when u_ready_sync takes its first sample late. Arming ends only with the
  // request seen low, so such a request is abandoned by the port side and
  // never served. This holds when rst_n lasts at least 43.3 ns at the pin,
  // which the 80 ns minimum covers. core_ready rises when arming ends.
  typedef enum logic [1:0] {
    CORE_ARM  = 2'd0,
    CORE_IDLE = 2'd1,
    CORE_ACK  = 2'd2
  } core_state_t;

  core_state_t core_state;
  logic        access;
  logic        access_error;
  logic        write_enable;

  assign access       = (core_state == CORE_IDLE) && request_up;
  assign access_error = !read_valid || (req_write && !writable);
  assign write_enable = access && req_write && writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_ARM;
      core_ready <= 1'b0;
      ack_n      <= 1'b1;
    end else begin
      case (core_state)
        CORE_ARM: begin
          if (!request_up) begin
            core_state <= CORE_IDLE;
            core_ready <= 1'b1;
          end
        end
        CORE_IDLE: begin
          if (request_up) begin
            core_state <= CORE_ACK;
            ack_n      <= 1'b0;
          end
        end
        default: begin
          if (!request_up) begin
            core_state <= CORE_IDLE;
            ack_n      <= 1'b1;
          end
        end
      endcase
    end
  end

  // The response has no reset, so a core reset never disturbs a value that
  // the port side may be sampling.
  logic response_clk;

  erb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_error <= access_error;
    resp_rdata <= (req_write || access_error) ? 32'd0 : read_data;
  end

  // Credit limits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_limit <= {4{CREDIT_RESET}};
    end else if (write_enable) begin
      case (req_addr)
        ADDR_CREDIT_LIMIT,
        ADDR_CREDIT_LIMIT + 12'h004,
        ADDR_CREDIT_LIMIT + 12'h008,
        ADDR_CREDIT_LIMIT + 12'h00C: begin
          credit_limit[link_index] <= req_wdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Timeout
  logic timeout_clk;

  erb_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (write_enable && (req_addr == ADDR_TIMEOUT)),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else if ((req_wdata[15:0] != 16'd0) && (req_wdata[15:0] < 16'd16)) begin
      timeout <= 16'd16;
    end else begin
      timeout <= req_wdata[15:0];
    end
  end

  // Length limit
  logic max_cells_clk;

  erb_clock_gate u_max_cells_gate (
    .clk         (clk),
    .enable      (write_enable && (req_addr == ADDR_MAX_CELLS)),
    .test_enable (scan_en),
    .gated_clk   (max_cells_clk)
  );

  always_ff @(posedge max_cells_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_cells <= MAX_CELLS_RESET;
    end else if (req_wdata[8:0] == 9'd0) begin
      max_cells <= 9'd1;
    end else begin
      max_cells <= req_wdata[8:0];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [NUM_COUNTERS-1:0] event_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {ev_pkt_discard, ev_pkt_out, ev_timeout, ev_error, ev_closed_drop, ev_cell_in, ev_no_credit, ev_crc_error};
    end
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;

    erb_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[index]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign event_count[index] = count_q;
  end

endmodule
