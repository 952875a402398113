// ----------------------------------------------------------------------------
// xcheck_tb.sv : control outputs and ORDER_CTRL known after a minimum reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  import rob_pkg::*;

  localparam int RESET_EDGES  = 4;
  localparam int CHECK_CYCLES = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                  link0_valid = 1'b0;
  logic                  link0_ready;
  logic [BEAT_W-1:0]     link0_data = '0;
  logic [TAG_W-1:0]      link0_tag = '0;
  logic [1:0]            link0_beat = '0;
  logic                  link0_poison = 1'b0;
  logic [LENGTH_W-1:0]   link0_length = '0;
  logic                  link0_credit;

  logic                  link1_valid = 1'b0;
  logic                  link1_ready;
  logic [BEAT_W-1:0]     link1_data = '0;
  logic [TAG_W-1:0]      link1_tag = '0;
  logic [1:0]            link1_beat = '0;
  logic                  link1_poison = 1'b0;
  logic [LENGTH_W-1:0]   link1_length = '0;
  logic                  link1_credit;

  logic                  link2_valid = 1'b0;
  logic                  link2_ready;
  logic [BEAT_W-1:0]     link2_data = '0;
  logic [TAG_W-1:0]      link2_tag = '0;
  logic [1:0]            link2_beat = '0;
  logic                  link2_poison = 1'b0;
  logic [LENGTH_W-1:0]   link2_length = '0;
  logic                  link2_credit;

  logic                  link3_valid = 1'b0;
  logic                  link3_ready;
  logic [BEAT_W-1:0]     link3_data = '0;
  logic [TAG_W-1:0]      link3_tag = '0;
  logic [1:0]            link3_beat = '0;
  logic                  link3_poison = 1'b0;
  logic [LENGTH_W-1:0]   link3_length = '0;
  logic                  link3_credit;

  logic                  host_issue_valid = 1'b0;
  logic                  host_issue_ready;
  logic [HOST_ID_W-1:0]  host_issue_host_id = '0;
  logic [DOMAIN_W-1:0]   host_issue_domain = '0;
  logic                  host_issue_relaxed = 1'b0;
  logic [TAG_W-1:0]      host_issue_tag;

  logic                  host_line_valid;
  logic                  host_line_ready = 1'b0;
  logic [LINE_W-1:0]     host_line_data;
  logic [TAG_W-1:0]      host_line_tag;
  logic [HOST_ID_W-1:0]  host_line_host_id;
  logic [DOMAIN_W-1:0]   host_line_domain;
  logic                  host_line_poison;
  logic                  host_line_error;
  logic [LENGTH_W-1:0]   host_line_length;

  logic                  ahb_hsel = 1'b0;
  logic [AHB_ADDR_W-1:0] ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'b010;
  logic [AHB_DATA_W-1:0] ahb_hwdata = '0;
  logic                  ahb_hready = 1'b1;
  logic                  ahb_hreadyout;
  logic [AHB_DATA_W-1:0] ahb_hrdata;
  logic                  ahb_hresp;

  rob_top dut (.*);

  always #0.5 clk = !clk;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] control;
  string               control_names [CONTROLS] = '{
    "link0_ready", "link1_ready", "link2_ready", "link3_ready",
    "link0_credit", "link1_credit", "link2_credit", "link3_credit",
    "host_issue_ready", "host_line_valid", "ahb_hreadyout", "ahb_hresp"
  };

  assign control = {ahb_hresp, ahb_hreadyout, host_line_valid, host_issue_ready,
                    link3_credit, link2_credit, link1_credit, link0_credit,
                    link3_ready, link2_ready, link1_ready, link0_ready};

  // ==========================================================================
  // ORDER_CTRL reads
  // ==========================================================================

  // ORDER_CTRL is read at every edge from the first address phase that the
  // register port takes (edge 3 of the release) to edge 7, whose read returns
  // the FORCE_STRICT that an issue at edge 8 sees. Offset 0x38 is outside the
  // map of release 2.0 and reads 0 there, so the reads pass on both releases.
  localparam logic [AHB_ADDR_W-1:0] ORDER_CTRL   = AHB_ADDR_W'('h38);
  localparam int                    FORCE_STRICT = 24;
  localparam int                    FIRST_READ   = 3;
  localparam int                    LAST_READ    = 7;
  localparam int                    READS        = LAST_READ - FIRST_READ + 1;

  int order_unknown = 0;
  int order_strict  = 0;
  int order_held    = 0;

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  int    unknown = 0;
  string failures [$];
  string summary;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cycle n samples after edge n of the release
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          $display("XCHECK unknown %s in cycle %0d after reset", control_names[index], cycle);
          unknown++;
        end
      end

      // Data phase of the address phase at this edge, ending at the next
      if (cycle >= FIRST_READ && cycle <= LAST_READ) begin
        if (ahb_hreadyout !== 1'b1) begin
          $display("XCHECK ORDER_CTRL read at edge %0d held, ahb_hreadyout %b", cycle, ahb_hreadyout);
          order_held++;
        end else if ($isunknown(ahb_hrdata)) begin
          $display("XCHECK ORDER_CTRL reads %h at edge %0d, unknown bits", ahb_hrdata, cycle + 1);
          order_unknown++;
        end else if (ahb_hrdata[FORCE_STRICT]) begin
          $display("XCHECK ORDER_CTRL reads %h at edge %0d, FORCE_STRICT set", ahb_hrdata, cycle + 1);
          order_strict++;
        end
      end

      // Next address phase
      if (cycle + 1 >= FIRST_READ && cycle + 1 <= LAST_READ) begin
        ahb_hsel   = 1'b1;
        ahb_haddr  = ORDER_CTRL;
        ahb_htrans = 2'b10;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_haddr  = '0;
        ahb_htrans = 2'b00;
      end
    end

    if (unknown) begin
      failures.push_back($sformatf("%0d unknown control outputs", unknown));
    end
    if (order_held) begin
      failures.push_back($sformatf("ORDER_CTRL read held in %0d of %0d reads", order_held, READS));
    end
    if (order_unknown) begin
      failures.push_back($sformatf("ORDER_CTRL unknown in %0d of %0d reads", order_unknown, READS));
    end
    if (order_strict) begin
      failures.push_back($sformatf("ORDER_CTRL.FORCE_STRICT 1 in %0d of %0d reads", order_strict, READS));
    end

    if (failures.size()) begin
      summary = failures[0];
      for (int index = 1; index < failures.size(); index++) begin
        summary = {summary, ", ", failures[index]};
      end
      $display("XCHECK FAIL %s", summary);
      $error("reset check failed");
    end else begin
      $display("XCHECK PASS %0d control outputs known for %0d cycles, ORDER_CTRL.FORCE_STRICT 0 at edges %0d to %0d",
               CONTROLS, CHECK_CYCLES, FIRST_READ + 1, LAST_READ + 1);
    end
    $finish;
  end

endmodule
