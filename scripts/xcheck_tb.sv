// ----------------------------------------------------------------------------
// xcheck_tb.sv : control outputs known after a minimum reset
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
  // Reset and check
  // ==========================================================================

  int unknown = 0;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          $display("XCHECK unknown %s in cycle %0d after reset", control_names[index], cycle);
          unknown++;
        end
      end
    end

    if (unknown) begin
      $display("XCHECK FAIL %0d unknown control outputs", unknown);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS %0d control outputs known for %0d cycles", CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
