module reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.9;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int QUEUE = 1;                       // lane 1, progress port 1
  localparam int POSTED = 4;
  localparam logic [63:0] RING_BASE = 64'h0000_0000_0004_0000;
  localparam logic [11:0] QUEUE_REGISTERS = 12'h800 + 12'(32 * QUEUE);

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // RESET TIMING FROM THE SEED
  // The pclk phase and every reset's length and release point are drawn, so
  // that each seed releases the resets at other places in both clocks. The
  // power-up reset keeps the specification's four pclk cycles at least.
  localparam int POWER_UP_MIN = $rtoi(4 * PCLK_PERIOD_NS / PERIOD_NS) + 1;
  real pclk_phase = 0.5 + ($urandom % 1000) * (PCLK_PERIOD_NS - 1.0) / 1000.0;
  int unsigned power_up_cycles = POWER_UP_MIN + $urandom % 40;
  real release_gap = 1.0 + ($urandom % 400) / 10.0;
  int unsigned core_reset_cycles = 4 + $urandom % 16;
  real apb_reset_ns = 20.0 + ($urandom % 400) / 10.0;

  initial begin
    #(pclk_phase);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ENGINE PORTS
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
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
  logic         page_req_ready = 1'b0;
  logic [127:0] page_req_data;
  logic         page_rsp_valid = 1'b0;
  logic         page_rsp_ready;
  logic [63:0]  page_rsp_data = '0;
  logic [1:0]   cmd_valid;
  logic [1:0]   cmd_ready = '0;
  logic [511:0] cmd_data;
  logic [3:0]   prog_valid = '0;
  logic [3:0]   prog_ready;
  logic [383:0] prog_data = '0;
  logic [15:0]  scan_out;

  // Every other port connects to the signal of its own name.
  urmia_cse dut (
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (16'h0000),
    .*
  );

  // CONTROL OUTPUTS
  // These must be known in every sampled cycle once their domain's reset has acted.
  // scan_out is left out because it carries only the scan chains, which do not
  // exist before scan insertion and are unused in operation.
  wire [9:0] core_control = {axi_arvalid, axi_rready, page_req_valid, page_rsp_ready, cmd_valid, prog_ready};
  wire       apb_control = apb_pready;

  // Data outputs need only be known while their valid is 1. apb_pslverr and
  // apb_prdata count only in the cycle that completes an access.
  wire [104:0] ar_fields = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_aruser};

  // CHECKS
  // A domain's checks start at the third edge of its clock after its reset first
  // falls, once the two synchroniser stages have passed it on.
  int core_edges_in_reset = 0;
  int apb_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_samples = 0;
  int unknown_before_reset = 0;                   // shows that the run starts from X
  int apb_samples = 0;
  int failures = 0;
  bit inject_unknown = 1'b0;                      // self-test: one control output reads as X

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_edges_in_reset <= core_edges_in_reset + 1;
    if (core_edges_in_reset >= 3)
      core_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1)
      apb_edges_in_reset <= apb_edges_in_reset + 1;
    if (apb_edges_in_reset >= 3)
      apb_armed <= 1'b1;
  end

  function automatic void report_unknown(string what, string value);
    failures++;
    if (failures <= 10)
      $error("FOUR-STATE FAIL at %0.3f ns: %s is unknown (%s)", $realtime, what, value);
  endfunction

  always @(negedge clk) begin
    logic [9:0] control;
    control = core_control;
    if (inject_unknown && core_samples == 100)
      control[9] = 1'bx;
    if (!core_armed && $isunknown({control, cmd_data}))
      unknown_before_reset++;
    if (core_armed) begin
      core_samples++;
      if ($isunknown(control))
        report_unknown("a core control output",
                       $sformatf("arvalid %b rready %b page_req_valid %b page_rsp_ready %b cmd_valid %b prog_ready %b",
                                 control[9], control[8], control[7], control[6], control[5:4], control[3:0]));
      if (axi_arvalid === 1'b1 && $isunknown(ar_fields))
        report_unknown("an AR field", $sformatf("%h", ar_fields));
      if (page_req_valid === 1'b1 && $isunknown(page_req_data))
        report_unknown("page_req_data", $sformatf("%h", page_req_data));
      for (int lane = 0; lane < 2; lane++)
        if (cmd_valid[lane] === 1'b1 && $isunknown(cmd_data[256 * lane +: 256]))
          report_unknown($sformatf("cmd_data of port %0d", lane), $sformatf("%h", cmd_data[256 * lane +: 256]));
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_control))
        report_unknown("apb_pready", $sformatf("%b", apb_control));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
        report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata))
        report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
    end
  end

  // APB MASTER
  // Inputs change a quarter period after the rising edge, and apb_pready is read at
  // the falling edge, so no sample meets an edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      failures++;
      $error("FOUR-STATE FAIL: APB access to %h not completed in 200 pclk cycles", address);
    end
    @(posedge pclk);
    #(PCLK_PERIOD_NS / 4.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, value, unused, error);
    if (error !== 1'b0) begin
      failures++;
      $error("FOUR-STATE FAIL: write of %h to %h refused", value, address);
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error !== 1'b0 || (value & mask) !== expected) begin
      failures++;
      $error("FOUR-STATE FAIL: read of %h gave %h (error %b), expected %h under mask %h",
             address, value, error, expected, mask);
    end
  endtask

  // DESCRIPTORS IN HOST MEMORY
  function automatic logic [255:0] descriptor(int index);
    logic [255:0] value;
    value = '0;
    value[63:0] = 64'h0000_1000_0000_0000 + 64'(index) * 64'h10_0000;
    value[127:64] = 64'h0000_2000_0000_0000 + 64'(index) * 64'h10_0000;
    value[159:128] = 32'd64;
    value[191:160] = 32'd64;
    value[223:192] = 32'd16 + 32'(index);
    value[231:224] = 8'(8'h40 + index);
    return value;
  endfunction

  // LINK PARTNERS
  // Memory answers each burst a few cycles after its AR with one beat per cycle.
  // The dispatcher takes every command and reports in ring order on the queue's
  // port. Its first report is a FAULT, which the translation agent answers with
  // success, and every report after it is a DONE.
  typedef struct {
    logic [63:0] address;
    logic [6:0]  id;
    int          beats;
  } burst_t;

  burst_t bursts[$];
  int beat = 0;
  int read_wait = 0;
  logic [5:0] report_tags[$];
  int report_wait = 0;
  bit fault_sent = 1'b0;
  bit epoch = 1'b0;
  int page_wait = -1;
  int commands = 0;
  int dones = 0;

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (rst_n !== 1'b1) begin
      bursts.delete();
      report_tags.delete();
      axi_arready = 1'b0;
      axi_rvalid = 1'b0;
      cmd_ready = '0;
      prog_valid = '0;
      page_req_ready = 1'b0;
      page_rsp_valid = 1'b0;
      page_wait = -1;
    end else begin
      axi_arready = 1'b1;
      cmd_ready = 2'b11;
      page_req_ready = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_armed) begin
      burst_t burst;

      // READS
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        burst.address = axi_araddr;
        burst.id = axi_arid;
        burst.beats = int'(axi_arlen) + 1;
        bursts.push_back(burst);
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        axi_rvalid <= 1'b0;
        beat <= beat + 1;
        if (beat + 1 == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat <= 0;
        end
      end else if (bursts.size() != 0 && read_wait >= 6) begin
        axi_rvalid <= 1'b1;
        axi_rid <= bursts[0].id;
        axi_rlast <= beat + 1 == bursts[0].beats;
        axi_rdata <= {descriptor(int'((bursts[0].address - RING_BASE) / 32) + 2 * beat + 1),
                      descriptor(int'((bursts[0].address - RING_BASE) / 32) + 2 * beat)};
        read_wait <= 0;
      end else if (bursts.size() != 0) begin
        read_wait <= read_wait + 1;
      end

      // COMMANDS
      if (cmd_valid[QUEUE % 2] === 1'b1 && cmd_ready[QUEUE % 2] === 1'b1) begin
        commands <= commands + 1;
        if (cmd_data[256 * (QUEUE % 2) + 12] === epoch)
          report_tags.push_back(cmd_data[256 * (QUEUE % 2) + 6 +: 6]);
      end

      // REPORTS
      if (prog_valid[QUEUE % 4] === 1'b1 && prog_ready[QUEUE % 4] === 1'b1) begin
        prog_valid[QUEUE % 4] <= 1'b0;
        report_wait <= 0;
        if (prog_data[96 * (QUEUE % 4) +: 2] == 2'd3) begin
          report_tags.delete();
          epoch <= !epoch;
        end else begin
          void'(report_tags.pop_front());
          dones <= dones + 1;
        end
      end else if (prog_valid[QUEUE % 4] !== 1'b1 && report_tags.size() != 0 && report_wait >= 4) begin
        prog_valid[QUEUE % 4] <= 1'b1;
        prog_data[96 * (QUEUE % 4) +: 96] <= {3'd0, 1'b0, 52'h0_0001_2345_6, 32'd16 + 32'(dones),
                                              report_tags[0], fault_sent ? 2'd2 : 2'd3};
        fault_sent <= 1'b1;
      end else begin
        report_wait <= report_wait + 1;
      end

      // PAGE REQUEST AND RESPONSE
      if (page_req_valid === 1'b1 && page_req_ready === 1'b1)
        page_wait <= 5;
      else if (page_wait > 0)
        page_wait <= page_wait - 1;
      if (page_wait == 0 && page_rsp_valid !== 1'b1) begin
        page_rsp_valid <= 1'b1;
        page_rsp_data <= {57'd0, 1'b1, 6'(QUEUE)};
        page_wait <= -1;
      end else if (page_rsp_valid === 1'b1 && page_rsp_ready === 1'b1) begin
        page_rsp_valid <= 1'b0;
      end
    end
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("inject_unknown=%b", inject_unknown));

    $display("FOUR-STATE DRAW: pclk phase %.3f ns, power-up %0d cycles, APB release %.1f ns later, core reset %0d cycles, APB reset %.1f ns",
             pclk_phase, power_up_cycles, release_gap, core_reset_cycles, apb_reset_ns);

    // POWER-UP RESET OF BOTH DOMAINS
    wait_cycles(power_up_cycles);
    #(0.31);
    rst_n = 1'b1;
    #(release_gap);
    presetn = 1'b1;
    wait_cycles(60);

    // ONE QUEUE, FOUR DESCRIPTORS, ONE FAULT
    apb_expect(12'h000, 32'hFFFF_FFFF, {16'h4353, cse_pkg::INTERFACE_REVISION, 8'd2});
    apb_write(QUEUE_REGISTERS + 12'h00, RING_BASE[31:0]);
    apb_write(QUEUE_REGISTERS + 12'h04, RING_BASE[63:32]);
    apb_write(QUEUE_REGISTERS + 12'h08, {4'd0, 20'h0_0A5C, 3'd0, 5'd3});
    apb_write(QUEUE_REGISTERS + 12'h10, 32'd1);
    apb_write(QUEUE_REGISTERS + 12'h0C, 32'(POSTED));
    fork
      begin
        wait (dones == POSTED);
      end
      begin
        wait_cycles(3000);
        failures++;
        $error("FOUR-STATE FAIL: %0d of %0d DONEs after 3000 cycles", dones, POSTED);
      end
    join_any
    disable fork;
    wait_cycles(20);
    apb_expect(12'h004, 32'h7F, 32'd64);
    apb_expect(QUEUE_REGISTERS + 12'h18, 32'h1_FFFF, 32'(POSTED));

    // CORE RESET ALONE, THEN APB RESET ALONE
    #(0.23);
    rst_n = 1'b0;
    wait_cycles(core_reset_cycles);
    #(0.47);
    rst_n = 1'b1;
    wait_cycles(60);
    apb_expect(QUEUE_REGISTERS + 12'h14, 32'h1, 32'h0);
    #(1.7);
    presetn = 1'b0;
    #(apb_reset_ns);
    presetn = 1'b1;
    wait_cycles(100);
    apb_expect(12'h004, 32'h7F, 32'd64);

    if (commands < POSTED + 1) begin
      failures++;
      $error("FOUR-STATE FAIL: only %0d commands taken, expected the fault's reissue too", commands);
    end
    if (core_samples == 0 || apb_samples == 0 || unknown_before_reset == 0) begin
      failures++;
      $error("FOUR-STATE FAIL: no unknown output before reset, or no sampled cycle after it (%0d, %0d, %0d)",
             unknown_before_reset, core_samples, apb_samples);
    end
    if (failures == 0)
      $display("FOUR-STATE PASS: no control output unknown in %0d clk and %0d pclk cycles, %0d commands",
               core_samples, apb_samples, commands);
    else
      $display("FOUR-STATE FAIL: %0d failed checks", failures);
    $finish;
  end
endmodule
