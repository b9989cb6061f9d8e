module nzc_axi_slave
  import nzc_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_wdata,
  input  logic [1:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [15:0] req_wdata,
  output logic [1:0]  req_wstrb,
  input  logic        ack,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WACC,
    RACC,
    WAIT,
    RESP
  } state_t;

  state_t state;

  // An access that the core side has performed is answered with its own response, even
  // when the core reset has begun, so that a write to FMT, which the reset keeps, never
  // gets SLVERR. Any other transfer is answered SLVERR once the core is in reset.
  logic       response_ready;
  logic [1:0] response;

  assign response_ready = (state == WAIT) && (ack || !core_rst_n);
  assign response = ack ? ack_resp : RESP_SLVERR;

  // transfer state machine
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      req <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (core_rst_n && !ack) begin
            if (s_axi_awvalid && s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              state <= WACC;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state <= RACC;
            end
          end
        end
        // A master in reset drops its valids between the two edges, and then no transfer
        // takes place.
        WACC: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            req <= 1'b1;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        RACC: begin
          s_axi_arready <= 1'b0;
          if (s_axi_arvalid) begin
            req <= 1'b1;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (response_ready) begin
            req <= 1'b0;
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= !req_write;
            state <= RESP;
          end
        end
        RESP: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request payload, held while req is high
  logic payload_load;
  logic payload_clk;

  assign payload_load = ((state == WACC) && s_axi_awvalid && s_axi_wvalid)
                        || ((state == RACC) && s_axi_arvalid);

  nzc_clock_gate u_payload_gate (
    .clk         (axi_clk),
    .enable      (payload_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // the gate opens only for a handshake in WACC or RACC, and a read leaves the data unused
  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      req_write <= (state == WACC);
      req_addr <= (state == WACC) ? s_axi_awaddr : s_axi_araddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  // responses
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (response_ready && req_write) begin
      s_axi_bresp <= response;
    end
  end

  logic read_load;
  logic read_clk;

  assign read_load = response_ready && !req_write;

  nzc_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_rresp <= response;
      s_axi_rdata <= ack ? ack_rdata : '0;
    end
  end

endmodule
