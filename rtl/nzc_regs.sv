module nzc_regs
  import nzc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        format_clear,
  input  logic        scan_en,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [15:0] req_wdata,
  input  logic [1:0]  req_wstrb,
  output logic        ack,
  output logic [1:0]  ack_resp,
  output logic [31:0] ack_rdata,
  output logic [7:0]  active_delay,
  output logic        active_dir,
  output logic        active_fmt,
  output logic        commit_marker,
  output logic        coef_wr_en,
  output logic [3:0]  coef_wr_addr,
  output logic [15:0] coef_wr_data
);

  localparam int WAIT_BITS = $clog2(COMMIT_ACK_CYCLES + 1);

  // address decode
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_delay;
  logic       hit_commit;
  logic       hit_status;
  logic       hit_coef;
  logic [9:0] coef_offset;
  logic [3:0] coef_index;
  logic       error;

  assign hit_id = (req_addr == ADDR_ID[11:2]);
  assign hit_ctrl = (req_addr == ADDR_CTRL[11:2]);
  assign hit_delay = (req_addr == ADDR_DELAY[11:2]);
  assign hit_commit = (req_addr == ADDR_COMMIT[11:2]);
  assign hit_status = (req_addr == ADDR_STATUS[11:2]);
  assign coef_offset = req_addr - ADDR_COEF[11:2];
  assign hit_coef = (coef_offset < 10'(UNIQUE_TAPS));
  assign coef_index = coef_offset[3:0];

  assign error = !(hit_id || hit_ctrl || hit_delay || hit_commit || hit_status || hit_coef)
                 || (req_write && (hit_id || hit_status));

  // access strobes
  logic [WAIT_BITS-1:0] commit_wait;
  logic                 access;
  logic                 write_ok;
  logic                 shadow_load;
  logic                 commit_start;
  logic                 coef_write;

  assign access = rst_n && req && !ack && (commit_wait == '0);
  assign write_ok = access && req_write && !error;
  assign shadow_load = write_ok && (hit_ctrl || hit_delay) && req_wstrb[0];
  assign commit_start = write_ok && hit_commit && req_wstrb[0] && req_wdata[0];
  assign coef_write = write_ok && hit_coef;

  // shadow settings
  logic       shadow_clk;
  logic       shadow_dir;
  logic       shadow_fmt;
  logic [7:0] shadow_delay;

  nzc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // the gate opens only for a CTRL or DELAY write
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_dir <= 1'b0;
      shadow_delay <= '0;
    end else if (hit_ctrl) begin
      shadow_dir <= req_wdata[0];
    end else begin
      shadow_delay <= req_wdata[7:0];
    end
  end

  // FMT clears only when both domains are in reset, and holds through a reset of one
  always_ff @(posedge shadow_clk) begin
    if (format_clear) begin
      shadow_fmt <= 1'b0;
    end else if (rst_n && hit_ctrl) begin
      shadow_fmt <= req_wdata[1];
    end
  end

  // coefficient read-back copy, one gate per byte
  logic [UNIQUE_TAPS-1:0][1:0][7:0] coef_copy;

  for (genvar index = 0; index < UNIQUE_TAPS; index++) begin : g_coef
    for (genvar byte_lane = 0; byte_lane < 2; byte_lane++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_value;

      nzc_clock_gate u_coef_gate (
        .clk         (clk),
        .enable      ((coef_write && coef_index == 4'(index) && req_wstrb[byte_lane]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_n) begin
          byte_value <= '0;
        end else begin
          byte_value <= req_wdata[8*byte_lane +: 8];
        end
      end

      assign coef_copy[index][byte_lane] = byte_value;
    end
  end

  // active settings and commit count
  logic        active_clk;
  logic [15:0] commit_count;

  nzc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_delay <= '0;
      active_dir <= 1'b0;
      commit_count <= '0;
    end else begin
      active_delay <= shadow_delay;
      active_dir <= shadow_dir;
      commit_count <= commit_count + 16'd1;
    end
  end

  // commit marker and acknowledgement delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_marker <= 1'b0;
      commit_wait <= '0;
    end else begin
      commit_marker <= commit_start;
      if (commit_start) begin
        commit_wait <= WAIT_BITS'(COMMIT_ACK_CYCLES);
      end else if (commit_wait != '0) begin
        commit_wait <= commit_wait - 1'b1;
      end
    end
  end

  // A core reset alone keeps FMT, so the active FMT loads with the COMMIT's
  // acknowledgement, not at the commit edge. A COMMIT that the reset catches before its
  // acknowledgement is answered SLVERR and leaves FMT as it was.
  logic format_load;

  assign format_load = rst_n && (commit_wait == WAIT_BITS'(1));

  always_ff @(posedge clk) begin
    if (format_clear) begin
      active_fmt <= 1'b0;
    end else if (format_load) begin
      active_fmt <= shadow_fmt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if ((access && !commit_start) || commit_wait == WAIT_BITS'(1)) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // read data and response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {ID_MAGIC, ID_VERSION, 8'(TAPS)};
    end else if (hit_ctrl) begin
      read_value[1:0] = {shadow_fmt, shadow_dir};
    end else if (hit_delay) begin
      read_value[7:0] = shadow_delay;
    end else if (hit_status) begin
      read_value = {commit_count, active_delay, 6'd0, active_fmt, active_dir};
    end else if (hit_coef) begin
      read_value[15:0] = coef_copy[coef_index];
    end
  end

  logic response_clk;

  nzc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      ack_resp <= RESP_OKAY;
      ack_rdata <= '0;
    end else begin
      ack_resp <= error ? RESP_SLVERR : RESP_OKAY;
      ack_rdata <= read_value;
    end
  end

  // coefficient write bus, the merged value of the written entry
  logic coef_bus_clk;

  nzc_clock_gate u_coef_bus_gate (
    .clk         (clk),
    .enable      (coef_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_bus_clk)
  );

  always_ff @(posedge coef_bus_clk) begin
    if (!rst_n) begin
      coef_wr_addr <= '0;
      coef_wr_data <= '0;
    end else begin
      coef_wr_addr <= coef_index;
      coef_wr_data[15:8] <= req_wstrb[1] ? req_wdata[15:8] : read_value[15:8];
      coef_wr_data[7:0] <= req_wstrb[0] ? req_wdata[7:0] : read_value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= coef_write;
    end
  end

endmodule
