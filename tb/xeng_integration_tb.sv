module xeng_integration_tb;

  localparam int WORDS = 384;            // words in a block-set
  localparam int READS = 8;              // back-to-back reads around each rst_n

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_LENGTH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_INTEGRATION = 12'h01C;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [47:0]  sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic         sample_ready;
  logic [127:0] dump_data;
  logic         dump_valid;
  logic         dump_last;
  logic         dump_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  xeng_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_ready (sample_ready),
    .dump_data    (dump_data),
    .dump_valid   (dump_valid),
    .dump_last    (dump_last),
    .dump_ready   (dump_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real     half_ns = 4.255;
  real     pclk_offset_ns = 3.7;
  real     reset_ns = 65.6;
  int      error_count = 0;
  int      words_left = 0;
  int      word_index = 0;
  int      dumped = 0;               // integrations whose last beat has been sent
  int      reads_checked = 0;
  int      trials = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", now_ns(), message);
  endfunction

  function automatic void fatal(string message);
    $display("ERROR %0.3f ns: %s", now_ns(), message);
    $display("BENCH FAIL: %0d errors before this one", error_count);
    $finish;
  endfunction

  // SAMPLE SOURCE AND DUMP SINK

  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        words_left = 0;
        word_index = 0;
      end else begin
        if (sample_valid && sample_ready === 1'b1) begin
          words_left--;
          word_index = (word_index + 1) % WORDS;
        end
        if (dump_valid === 1'b1 && dump_ready && dump_last === 1'b1) dumped++;
      end
      #(half_ns * 0.5 * 1ns);
      sample_valid = words_left > 0;
      sample_first = sample_valid && word_index == 0;
      sample_data = {16'h0f0f, 32'(word_index * 32'h0001_0203)};
    end
  end

  // APB

  // One access with its own setup phase. Returns the read data of the access phase.
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #(2ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(2ns);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 16) fatal($sformatf("APB access to %h waits on apb_pready", address));
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) error($sformatf("access to %h ends with pslverr %b", address, apb_pslverr));
    #(2ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(address, 1'b1, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(address, 1'b0, '0, data);
  endtask

  task automatic wait_loaded();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (status == 32'd2) return;
    end
    fatal("STATUS never shows the configuration loaded and not busy");
  endtask

  // RESET IN A SYNCHRONIZER'S WINDOW

  // While keeping is high, the first stages picked by keep_gray and keep_loaded hold their value, as a first stage
  // that rst_n's clear reaches inside its setup and hold window may settle to its old value. The bench raises
  // keeping just before the pclk edge and drops it just after, so the stage keeps its value for that edge only.
  logic [15:0] keep_gray = '0;
  bit          keep_loaded = 1'b0;
  bit          keeping = 1'b0;

  for (genvar b = 0; b < 16; b++) begin : g_keep
    always @(keeping) begin
      if (keeping && keep_gray[b]) begin
        force dut.u_apb.g_gray_sync[b].u_sync.stage1 = 1'b1;
      end
      if (!keeping) begin
        release dut.u_apb.g_gray_sync[b].u_sync.stage1;
      end
    end
  end

  always @(keeping) begin
    if (keeping && keep_loaded) begin
      force dut.u_apb.u_sync_loaded.stage1 = 1'b1;
    end
    if (!keeping) begin
      release dut.u_apb.u_sync_loaded.stage1;
    end
  end

  event reset_start;
  real  reset_edge_ns;

  initial begin
    forever begin
      @(reset_start);
      #((reset_edge_ns - 0.4 - now_ns()) * 1ns);
      rst_n = 1'b0;
      #(0.2ns);
      keeping = 1'b1;
      #(0.4ns);
      keeping = 1'b0;
      #((reset_ns - 0.6) * 1ns);
      rst_n = 1'b1;
    end
  end

  // Dumps count one-block-set integrations, then asserts rst_n 0.4 ns before a pclk edge E while the stages in
  // kept hold their old 1, and the loaded flag's first stage too with loaded_kept. INTEGRATION is read back to back,
  // so that reads complete at every second pclk edge from E - 2 - parity on. Every read must give the old count
  // or 0.
  task automatic trial(input int count, input logic [15:0] kept, input bit loaded_kept, input int parity);
    logic [15:0] gray;
    logic [31:0] data;
    logic [31:0] values [READS];
    real times [READS];
    real start;
    real edge_ns;
    int waits;
    int offset;
    string stages;

    gray = 16'(count ^ (count >> 1));
    if (count < 1 || count > 15 || (kept & ~gray) != '0) fatal("bench: counts are 1 to 15 and keep only bits at 1");
    trials++;

    // integrations to count
    wait_loaded();
    dumped = 0;
    words_left = count * WORDS;
    waits = 0;
    while (dumped < count) begin
      @(posedge clk);
      waits++;
      if (waits > count * 3000 + 5000) fatal($sformatf("%0d of %0d integrations were dumped", dumped, count));
    end
    waits = 0;
    do begin
      read_register(ADDR_INTEGRATION, data);
      waits++;
      if (waits > 20) fatal($sformatf("INTEGRATION reads %h after %0d integrations", data, count));
    end while (data != 32'(count));

    // reads and the reset
    @(posedge pclk);
    start = now_ns();
    edge_ns = start + 20.0 * real'(4 + parity);
    keep_gray = kept;
    keep_loaded = loaded_kept;
    reset_edge_ns = edge_ns;
    -> reset_start;
    #(2ns);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = ADDR_INTEGRATION;
    apb_pwrite = 1'b0;
    for (int k = 0; k < READS; k++) begin
      @(posedge pclk);
      #(2ns);
      apb_penable = 1'b1;
      @(posedge pclk);
      values[k] = apb_prdata;
      times[k] = now_ns();
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) error("a read of INTEGRATION did not end cleanly");
      #(2ns);
      apb_penable = 1'b0;
    end
    apb_psel = 1'b0;
    while (!rst_n) @(posedge pclk);

    stages = $sformatf("Gray bits %b kept", kept[3:0]);
    if (loaded_kept) stages = {stages, " with the loaded flag"};
    for (int k = 0; k < READS; k++) begin
      offset = $rtoi((times[k] - edge_ns) / 20.0 + (times[k] > edge_ns ? 0.5 : -0.5));
      reads_checked++;
      if (values[k] != 32'(count) && values[k] != 32'd0) begin
        error($sformatf("INTEGRATION reads %0d at pclk edge E%s%0d, after %0d integrations (%s)", values[k],
                        offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, count, stages));
      end
    end
    if (values[0] != 32'(count)) error($sformatf("INTEGRATION reads %0d before rst_n, not %0d", values[0], count));
    if (values[READS - 1] != 32'd0) error($sformatf("INTEGRATION still reads %0d after rst_n", values[READS - 1]));
  endtask

  // RUN

  initial begin
    int unsigned seed;
    real period_ns;
    logic [31:0] data;
    // the design's assertions judge nothing before the start-up reset
    $assertoff(0, dut);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    reset_ns = $ceil((2.0 * 20.0 + 3.0 * 2.0 * half_ns) * 10.0) / 10.0;
    pclk_offset_ns = 3.137 + real'(seed % 11) * 1.571;
    $display("INTEGRATION around rst_n, seed %0d, clk %0.3f ns, pclk offset %0.3f ns", seed, 2.0 * half_ns,
             pclk_offset_ns);

    fork
      forever begin
        #(half_ns * 1ns);
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns * 1ns);
        forever begin
          pclk = 1'b1;
          #(10ns);
          pclk = 1'b0;
          #(10ns);
        end
      end
      begin
        #(3.0e6 * 1ns);
        fatal("watchdog: the run did not finish in time");
      end
    join_none

    // start-up
    #(1ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(200ns);
    $asserton(0, dut);
    rst_n = 1'b1;
    presetn = 1'b1;
    write_register(ADDR_LENGTH, 32'd1);
    write_register(ADDR_CTRL, 32'd1);
    read_register(ADDR_INTEGRATION, data);
    if (data != 32'd0) error($sformatf("INTEGRATION reads %h after reset", data));

    // Gray 10 is 1111; keeping bits 3 and 0 gives 1001, which decodes to 14
    trial(10, 16'b1001, 1'b0, 0);
    trial(10, 16'b1001, 1'b0, 1);
    trial(10, 16'b1001, 1'b1, 0);
    trial(10, 16'b1001, 1'b1, 1);
    trial(10, 16'b0110, 1'b1, 0);
    trial(10, 16'b0110, 1'b0, 1);
    trial(10, 16'b1111, 1'b1, 1);
    trial(2, 16'b0010, 1'b0, 1);
    trial(2, 16'b0010, 1'b1, 0);
    trial(5, 16'b0101, 1'b1, 1);
    trial(5, 16'b0101, 1'b0, 0);
    trial(3, 16'b0000, 1'b1, 0);

    $display("%0d trials, %0d reads of INTEGRATION checked", trials, reads_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
