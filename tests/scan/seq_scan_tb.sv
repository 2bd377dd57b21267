// ---------------------------------------------------------------------------
// seq_scan_tb.sv  Scan shift through every chain of the slice or top
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module seq_scan_tb #(
  // Set for the top's netlist, whose chains 0 to 15 pass through the slices
  parameter bit TOP_LEVEL = 1'b0
);

  localparam int  CHAINS       = TOP_LEVEL ? 18 : 4;
  localparam int  EXTRA_BITS   = 256;
  localparam real HALF_NS      = 5.0;
  localparam int  REPORT_LIMIT = 8;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          pattern [CHAINS][$];
  int          mismatches [CHAINS];
  int          checked [CHAINS];

  // Both clocks at 10 ns, in phase
  initial forever begin
    #(HALF_NS);
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // Shift mode, every other input still
  if (TOP_LEVEL) begin : g_top
    seq_top u_top (
      .core_clk         (core_clk),
      .ring_clk         (ring_clk),
      .core_rst_n       (1'b1),
      .ring_rst_n       (1'b1),
      .host_tx_tdata    ('0),
      .host_tx_tkeep    ('0),
      .host_tx_tlast    (1'b0),
      .host_tx_tuser    ('0),
      .host_tx_tvalid   (1'b0),
      .host_tx_tready   (),
      .host_rx_tdata    (),
      .host_rx_tkeep    (),
      .host_rx_tlast    (),
      .host_rx_tuser    (),
      .host_rx_tvalid   (),
      .host_rx_tready   (1'b0),
      .tcp0_tx_tdata    (),
      .tcp0_tx_tkeep    (),
      .tcp0_tx_tlast    (),
      .tcp0_tx_tuser    (),
      .tcp0_tx_tvalid   (),
      .tcp0_tx_tready   (1'b0),
      .tcp0_rx_tdata    ('0),
      .tcp0_rx_tkeep    ('0),
      .tcp0_rx_tlast    (1'b0),
      .tcp0_rx_tuser    ('0),
      .tcp0_rx_tvalid   (1'b0),
      .tcp0_rx_tready   (),
      .tcp1_tx_tdata    (),
      .tcp1_tx_tkeep    (),
      .tcp1_tx_tlast    (),
      .tcp1_tx_tuser    (),
      .tcp1_tx_tvalid   (),
      .tcp1_tx_tready   (1'b0),
      .tcp1_rx_tdata    ('0),
      .tcp1_rx_tkeep    ('0),
      .tcp1_rx_tlast    (1'b0),
      .tcp1_rx_tuser    ('0),
      .tcp1_rx_tvalid   (1'b0),
      .tcp1_rx_tready   (),
      .tcp2_tx_tdata    (),
      .tcp2_tx_tkeep    (),
      .tcp2_tx_tlast    (),
      .tcp2_tx_tuser    (),
      .tcp2_tx_tvalid   (),
      .tcp2_tx_tready   (1'b0),
      .tcp2_rx_tdata    ('0),
      .tcp2_rx_tkeep    ('0),
      .tcp2_rx_tlast    (1'b0),
      .tcp2_rx_tuser    ('0),
      .tcp2_rx_tvalid   (1'b0),
      .tcp2_rx_tready   (),
      .tcp3_tx_tdata    (),
      .tcp3_tx_tkeep    (),
      .tcp3_tx_tlast    (),
      .tcp3_tx_tuser    (),
      .tcp3_tx_tvalid   (),
      .tcp3_tx_tready   (1'b0),
      .tcp3_rx_tdata    ('0),
      .tcp3_rx_tkeep    ('0),
      .tcp3_rx_tlast    (1'b0),
      .tcp3_rx_tuser    ('0),
      .tcp3_rx_tvalid   (1'b0),
      .tcp3_rx_tready   (),
      .time_ns          ('0),
      .ring_in_valid    (1'b0),
      .ring_in_data     ('0),
      .ring_out_valid   (),
      .ring_out_data    (),
      .scan_en          (1'b1),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
    );
  end else begin : g_slice
    seq_slice u_slice (
      .core_clk         (core_clk),
      .ring_clk         (ring_clk),
      .core_rst_n       (1'b1),
      .ring_rst_n       (1'b1),
      .host_tx_tdata    ('0),
      .host_tx_tkeep    ('0),
      .host_tx_tlast    (1'b0),
      .host_tx_tuser    ('0),
      .host_tx_tvalid   (1'b0),
      .host_tx_tready   (),
      .host_rx_tdata    (),
      .host_rx_tkeep    (),
      .host_rx_tlast    (),
      .host_rx_tuser    (),
      .host_rx_tvalid   (),
      .host_rx_tready   (1'b0),
      .tcp_tx_tdata     (),
      .tcp_tx_tkeep     (),
      .tcp_tx_tlast     (),
      .tcp_tx_tuser     (),
      .tcp_tx_tvalid    (),
      .tcp_tx_tready    (1'b0),
      .tcp_rx_tdata     ('0),
      .tcp_rx_tkeep     ('0),
      .tcp_rx_tlast     (1'b0),
      .tcp_rx_tuser     ('0),
      .tcp_rx_tvalid    (1'b0),
      .tcp_rx_tready    (),
      .time_bcd         ('0),
      .time_valid       (1'b0),
      .tmpl_req_valid   (),
      .tmpl_req_ready   (1'b0),
      .tmpl_req_session (),
      .tmpl_req_tag     (),
      .tmpl_rsp_valid   (1'b0),
      .tmpl_rsp_last    (1'b0),
      .tmpl_rsp_tag     ('0),
      .tmpl_rsp_data    ('0),
      .ring_in_valid    (1'b0),
      .ring_in_data     ('0),
      .ring_out_valid   (),
      .ring_out_data    (),
      .scan_en          (1'b1),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
    );
  end

  // ===========================================================================
  // Chain figures
  // ===========================================================================

  function automatic void read_chains();
    string name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] == 0)
        $fatal(1, "scan: no length for chain %0d", chain);
      $sformat(name, "chain%0d_invert=%%d", chain);
      if (!$value$plusargs(name, invert[chain]))
        $fatal(1, "scan: no inversion for chain %0d", chain);
    end
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  // After a given number of rising edges a chain of length N shows the bit
  // shifted in N edges earlier. One edge sooner its last flip-flop still
  // holds its unknown start value, which catches a chain that is too short.
  task automatic check_chain(input int chain, input int unsigned edges);
    logic expected;
    if (edges + 1 == length[chain]) begin
      checked[chain]++;
      if (!$isunknown(scan_out[chain]))
        fail(chain, edges, 1'bx);
    end else if (edges >= length[chain]) begin
      expected = pattern[chain][edges - length[chain]] ^ invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected)
        fail(chain, edges, expected);
    end
  endtask

  task automatic fail(input int chain, input int unsigned edges, input logic expected);
    mismatches[chain]++;
    if (mismatches[chain] <= REPORT_LIMIT)
      $error("scan: chain %0d after %0d edges shows %b, expected %b",
             chain, edges, scan_out[chain], expected);
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  initial begin
    int unsigned longest;
    int unsigned failed;

    read_chains();
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest) longest = length[chain];

    // Inputs change and outputs are read at falling edges, the first input
    // before the first rising edge
    for (int unsigned edges = 0; edges <= longest + EXTRA_BITS; edges++) begin
      if (edges > 0)
        @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, edges);
        scan_in[chain] = $urandom_range(1, 0);
        pattern[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flip-flops, %s, %0d bits checked, %0d wrong",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] != longest + EXTRA_BITS - length[chain] + 2)
        failed++;
    end
    if (failed > 0)
      $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
    else
      $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
