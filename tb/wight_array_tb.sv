// Self-checking top-level testbench of wight_array
module wight_array_tb;

  import wight_bench_pkg::*;

  real period_ns = 0.943;
  longint core_high_ps = 472;
  longint core_low_ps = 471;
  string test_name = "workload";
  longint watchdog_ns = 40000;
  bit armed = 0;
  bit finished = 0;
  wight_bench bench;

  wight_bench_if bus ();

  // The classes drive and read the pins through the interface, but the design sees plain
  // variables. Inputs are copied by processes that wait on the interface member, because the
  // simulator did not re-evaluate the design's logic when a class wrote the member and the copy
  // was combinational. Outputs are copied only on a change, because a continuous assignment
  // into the interface (HREADYOUT also drives HREADY) kept its scheduler from settling.
  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        pm_arr_pgood;
  logic        pm_arr_on_req;
  logic        pm_arr_on_ack;
  logic [7:0]  scan_out;

  // clocks out, inputs in
  always @(clk_core) bus.clk_core = clk_core;
  always @(hclk) bus.hclk = hclk;
  initial forever begin rst_core_n = bus.rst_core_n; @(bus.rst_core_n); end
  initial forever begin hresetn = bus.hresetn; @(bus.hresetn); end
  initial forever begin s_axis_tdata = bus.s_axis_tdata; @(bus.s_axis_tdata); end
  initial forever begin s_axis_tvalid = bus.s_axis_tvalid; @(bus.s_axis_tvalid); end
  initial forever begin s_axis_tlast = bus.s_axis_tlast; @(bus.s_axis_tlast); end
  initial forever begin m_axis_tready = bus.m_axis_tready; @(bus.m_axis_tready); end
  initial forever begin ahb_hsel = bus.ahb_hsel; @(bus.ahb_hsel); end
  initial forever begin ahb_haddr = bus.ahb_haddr; @(bus.ahb_haddr); end
  initial forever begin ahb_htrans = bus.ahb_htrans; @(bus.ahb_htrans); end
  initial forever begin ahb_hwrite = bus.ahb_hwrite; @(bus.ahb_hwrite); end
  initial forever begin ahb_hsize = bus.ahb_hsize; @(bus.ahb_hsize); end
  initial forever begin ahb_hburst = bus.ahb_hburst; @(bus.ahb_hburst); end
  initial forever begin ahb_hprot = bus.ahb_hprot; @(bus.ahb_hprot); end
  initial forever begin ahb_hwdata = bus.ahb_hwdata; @(bus.ahb_hwdata); end
  initial forever begin pm_arr_pgood = bus.pm_arr_pgood; @(bus.pm_arr_pgood); end
  initial forever begin pm_arr_on_req = bus.pm_arr_on_req; @(bus.pm_arr_on_req); end

  // outputs
  always @(s_axis_tready) if (bus.s_axis_tready !== s_axis_tready) bus.s_axis_tready = s_axis_tready;
  always @(m_axis_tdata) if (bus.m_axis_tdata !== m_axis_tdata) bus.m_axis_tdata = m_axis_tdata;
  always @(m_axis_tvalid) if (bus.m_axis_tvalid !== m_axis_tvalid) bus.m_axis_tvalid = m_axis_tvalid;
  always @(m_axis_tlast) if (bus.m_axis_tlast !== m_axis_tlast) bus.m_axis_tlast = m_axis_tlast;
  always @(ahb_hreadyout) if (bus.ahb_hreadyout !== ahb_hreadyout) bus.ahb_hreadyout = ahb_hreadyout;
  always @(ahb_hrdata) if (bus.ahb_hrdata !== ahb_hrdata) bus.ahb_hrdata = ahb_hrdata;
  always @(ahb_hresp) if (bus.ahb_hresp !== ahb_hresp) bus.ahb_hresp = ahb_hresp;
  always @(irq) if (bus.irq !== irq) bus.irq = irq;
  always @(pm_arr_on_ack) if (bus.pm_arr_on_ack !== pm_arr_on_ack) bus.pm_arr_on_ack = pm_arr_on_ack;

  wight_array dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(pm_arr_on_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // DR-11: a cut or an abort under back-pressure never withdraws an offered beat
  wight_axis_checker #(
    .NAME("m_axis")
  ) u_output_rules (
    .clk(clk_core),
    .enable(armed),
    .rst_n(rst_core_n),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tdata(m_axis_tdata),
    .tlast(m_axis_tlast)
  );

  wight_ahb_checker u_ahb_rules (
    .hclk(hclk),
    .enable(armed),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hready(ahb_hreadyout),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // DR-12: s_axis_tready low through the core reset
  int reset_violations = 0;
  assert property (@(posedge clk_core) (armed && !rst_core_n) |-> !s_axis_tready)
  else begin
    reset_violations++;
    $display("ERROR [%0s] s_axis_tready high during the core reset (DR-12) at %t", test_name,
             $time);
  end

  // inputs change on the falling edge, away from the gated clocks' rising edges
  always @(posedge clk_core) begin
    if (bench != null) bench.sample_edge();
  end

  always @(negedge clk_core) begin
    if (bench != null) bench.drive_edge();
  end

  task automatic finish(bit timed_out);
    int total;
    if (finished) return;
    finished = 1;
    if (!timed_out) bench.conclude();
    total = bench.errors + bench.sb.errors + bench.ahb.hangs + u_output_rules.violations +
            u_ahb_rules.violations + reset_violations;
    $display("FIGURE cycles %0d", bus.cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %0s", total, test_name);
      $error("wight_array_tb: %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    int seed;
    clk_core = 1'b0;
    hclk = 1'b0;
    bus.rst_core_n = 1'b0;
    bus.hresetn = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    core_high_ps = longint'(period_ns * 500.0);
    core_low_ps = longint'(period_ns * 1000.0) - core_high_ps;
    case (test_name)
      "workload", "duplex", "triplex": watchdog_ns = 20000;
      "ecc": watchdog_ns = 50000;
      default: watchdog_ns = 40000;
    endcase
    bench = new(bus, test_name, period_ns, core_low_ps);
    $display("[%0s] clk_core period %0.3f ns", test_name, period_ns);

    // hclk runs out of phase with clk_core
    fork
      forever begin
        #(core_low_ps * 1ps) clk_core = 1'b1;
        #(core_high_ps * 1ps) clk_core = 1'b0;
      end
      begin
        #(317ps);
        forever #(1250ps) hclk = ~hclk;
      end
    join_none

    #(20ns);
    armed = 1;
    bench.armed = 1;
    bench.run();
    finish(0);
  end

  // watchdog, and an early end once the bench has given up
  initial begin
    longint waited_ns;
    #(1ns);
    waited_ns = 0;
    while (!finished && waited_ns < watchdog_ns && !bench.abandoned) begin
      #(100ns);
      waited_ns += 100;
    end
    if (!finished) begin
      if (!bench.abandoned)
        bench.fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
      finish(1);
    end
  end

endmodule
