// Directed bench that measures the two latency bounds inside the block, one descriptor pair at a time.
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 0.9;
  localparam real PCLK_NS = 10.0;
  localparam logic [63:0] RING_BASE = 64'h0000_0040_0000_0000;
  localparam int QUEUE = 0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [63:0]  axi_araddr;
  logic [6:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [19:0]  axi_aruser;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         axi_rlast = 1'b0;
  logic [511:0] axi_rdata = '0;
  logic [6:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         page_req_valid;
  logic [127:0] page_req_data;
  logic         page_rsp_ready;
  logic [1:0]   cmd_valid;
  logic [511:0] cmd_data;
  logic [3:0]   prog_ready;
  logic [15:0]  scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  urmia_cse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_aruser    (axi_aruser),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rlast     (axi_rlast),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .page_req_valid(page_req_valid),
    .page_req_ready(1'b1),
    .page_req_data (page_req_data),
    .page_rsp_valid(1'b0),
    .page_rsp_ready(page_rsp_ready),
    .page_rsp_data (64'h0),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (2'b11),
    .cmd_data      (cmd_data),
    .prog_valid    (4'h0),
    .prog_ready    (prog_ready),
    .prog_data     (384'h0)
  );

  // APB WRITE
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // CYCLE COUNT
  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PROBES
  // Edges at which the beat is taken, the macros write and read, and cmd_valid rises
  int beat_edge = -1;
  int write_edge = -1;
  int read_edge = -1;
  int valid_edge = -1;
  logic [7:0] bank_write;
  logic [7:0] bank_read;

  for (genvar bank = 0; bank < 8; bank++) begin : g_probe
    assign bank_write[bank] = dut.u_pfb.g_bank[bank].u_sram_low.enable & dut.u_pfb.g_bank[bank].u_sram_low.write;
    assign bank_read[bank] = dut.u_pfb.g_bank[bank].u_sram_low.enable & ~dut.u_pfb.g_bank[bank].u_sram_low.write;
  end

  always @(posedge clk) begin
    if (axi_rvalid && axi_rready && beat_edge < 0)
      beat_edge <= cycle;
    if (|bank_write && beat_edge >= 0 && write_edge < 0)
      write_edge <= cycle;
    if (|bank_read && write_edge >= 0 && read_edge < 0)
      read_edge <= cycle;
    if (cmd_valid[0] && valid_edge < 0)
      valid_edge <= cycle;
  end

  // MEMORY
  // One burst, answered with a single beat of two descriptors after a fixed delay
  logic [6:0] burst_id;

  initial begin
    wait (rst_n);
    @(posedge clk);
    while (!axi_arvalid) @(posedge clk);
    burst_id = axi_arid;
    repeat (10) @(posedge clk);
    axi_rid <= burst_id;
    axi_rlast <= 1'b1;
    axi_rdata <= {
      8'h0, 8'h0, 8'h2, 8'h1, 32'd16, 32'd64, 32'd64, 64'h2000_0000, 64'h1000_0000,
      8'h0, 8'h0, 8'h2, 8'h1, 32'd16, 32'd64, 32'd64, 64'h2000_1000, 64'h1000_1000};
    axi_rvalid <= 1'b1;
    @(posedge clk);
    while (!axi_rready) @(posedge clk);
    axi_rvalid <= 1'b0;
  end

  // SEQUENCE
  // The bounds are the specification's; a plusarg can tighten them to see the check fail.
  int write_bound = 6;
  int issue_bound = 9;

  initial begin
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    apb_write(12'h800 + 32 * QUEUE + 12'h00, RING_BASE[31:0]);
    apb_write(12'h800 + 32 * QUEUE + 12'h04, RING_BASE[63:32]);
    apb_write(12'h800 + 32 * QUEUE + 12'h08, 32'h0000_0006);
    apb_write(12'h800 + 32 * QUEUE + 12'h10, 32'h1);
    apb_write(12'h800 + 32 * QUEUE + 12'h0C, 32'd2);
    fork
      wait (valid_edge >= 0);
      #5us;
    join_any
    if (beat_edge < 0 || write_edge < 0 || read_edge < 0 || valid_edge < 0) begin
      $display("LATENCY FAIL: beat %0d write %0d read %0d valid %0d", beat_edge, write_edge, read_edge, valid_edge);
      $fatal(1);
    end
    void'($value$plusargs("write_bound=%d", write_bound));
    void'($value$plusargs("issue_bound=%d", issue_bound));
    $display("LATENCY r_beat_to_bank_write %0d bound %0d", write_edge - beat_edge, write_bound);
    $display("LATENCY bank_read_to_cmd_valid %0d bound %0d", valid_edge - read_edge, issue_bound);
    if (write_edge - beat_edge > write_bound || valid_edge - read_edge > issue_bound) begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
