// Unit test of the walk correction unit on the kit's 256x32 macro model

module tb_psf_walk;

  localparam int PERIOD = 7812;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        quiet = 1'b0;
  logic [1:0]  part_id = 2'd2;
  logic        fit_valid = 1'b0;
  logic        fit_ready;
  logic [3:0]  fit_pad = '0;
  logic [15:0] fit_ts = '0;
  logic [2:0]  fit_phase1 = '0;
  logic [12:0] fit_amp1 = '0;
  logic [2:0]  fit_phase2 = '0;
  logic [12:0] fit_amp2 = '0;
  logic [1:0]  fit_flags = '0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_grant;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        walk_men;
  logic        walk_wen;
  logic        walk_ren;
  logic [7:0]  walk_addr;
  logic [31:0] walk_din;
  logic [31:0] walk_dout;

  psf_walk dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .quiet       (quiet),
    .part_id     (part_id),
    .fit_valid   (fit_valid),
    .fit_ready   (fit_ready),
    .fit_pad     (fit_pad),
    .fit_ts      (fit_ts),
    .fit_phase1  (fit_phase1),
    .fit_amp1    (fit_amp1),
    .fit_phase2  (fit_phase2),
    .fit_amp2    (fit_amp2),
    .fit_flags   (fit_flags),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_grant   (cfg_grant),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .walk_men    (walk_men),
    .walk_wen    (walk_wen),
    .walk_ren    (walk_ren),
    .walk_addr   (walk_addr),
    .walk_din    (walk_din),
    .walk_dout   (walk_dout)
  );

  psf_sram_256x32 u_walk (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (walk_men & ~quiet),
    .wen      (walk_wen),
    .ren      (walk_ren),
    .addr     (walk_addr),
    .din      (walk_din),
    .dout     (walk_dout),
    .bist_en  (1'b0),
    .bist_men (1'b0),
    .bist_wen (1'b0),
    .bist_ren (1'b0),
    .bist_addr(8'd0),
    .bist_din (32'd0)
  );

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // reference tables and model
  logic signed [15:0] table_value [16][32];
  logic [63:0]        expected [$];
  int                 errors = 0;
  int                 results = 0;
  int                 cfg_reads = 0;
  int                 stalls = 0;
  bit                 check_stall = 1'b0;

  function automatic int amp8(int amplitude);
    return (amplitude >> 4) > 255 ? 255 : (amplitude >> 4);
  endfunction

  function automatic int correction(int pad, int amp_byte);
    int index;
    int fraction;
    int lower;
    int upper;
    index = amp_byte >> 3;
    fraction = amp_byte & 7;
    lower = int'(table_value[pad][index]);
    if (index == 31)
      return lower;
    upper = int'(table_value[pad][index + 1]);
    return lower + ((((upper - lower) * fraction + 4)) >>> 3);
  endfunction

  function automatic logic [19:0] pulse_time(int pad, int ts, int phase, int amplitude);
    int raw;
    raw = (ts * 16 + 2 * phase) & 32'hFFFFF;
    return 20'((raw - correction(pad, amp8(amplitude))) & 32'hFFFFF);
  endfunction

  function automatic logic [63:0] result_word(int pad, int ts, int p1, int a1, int p2, int a2,
                                              logic [1:0] flags);
    logic [19:0] time1;
    logic [19:0] time2;
    logic [7:0]  byte1;
    logic [7:0]  byte2;
    time1 = pulse_time(pad, ts, p1, a1);
    time2 = flags[0] ? pulse_time(pad, ts, p2, a2) : 20'd0;
    byte1 = 8'(amp8(a1));
    byte2 = flags[0] ? 8'(amp8(a2)) : 8'd0;
    return {flags, byte2, byte1, time2, time1, part_id, 4'(pad)};
  endfunction

  // The bench drives on the falling edge, so the design samples settled inputs.
  task automatic cfg_access(input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = 8'(addr);
    cfg_wdata = data;
    while (!cfg_grant)
      @(negedge clk);
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_done)
      @(negedge clk);
    rdata = cfg_rdata;
  endtask

  task automatic send_fit(int pad, int ts, int p1, int a1, int p2, int a2, logic [1:0] flags);
    @(negedge clk);
    fit_valid = 1'b1;
    fit_pad = 4'(pad);
    fit_ts = 16'(ts);
    fit_phase1 = 3'(p1);
    fit_amp1 = 13'(a1);
    fit_phase2 = 3'(p2);
    fit_amp2 = flags[0] ? 13'(a2) : 13'd0;
    fit_flags = flags;
    expected.push_back(result_word(pad, ts, p1, a1, p2, a2, flags));
    if (check_stall && !fit_ready)
      stalls++;
    while (!fit_ready)
      @(negedge clk);
    @(negedge clk);
    fit_valid = 1'b0;
  endtask

  // result checker
  always @(posedge clk) begin
    logic [63:0] want;
    if (rst_n && result_valid && result_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result %h", result_data);
        errors++;
      end else begin
        want = expected.pop_front();
        if (result_data !== want) begin
          $display("ERROR result %h, expected %h", result_data, want);
          errors++;
        end
        results++;
      end
    end
  end

  // background configuration reads against the table
  bit reader_on = 1'b0;

  initial begin
    logic [31:0] rdata;
    int          addr;
    wait (reader_on);
    while (reader_on) begin
      addr = $urandom_range(0, 255);
      cfg_access(1'b0, addr, 32'd0, rdata);
      if (rdata !== {table_value[addr >> 4][2 * (addr & 15) + 1],
                     table_value[addr >> 4][2 * (addr & 15)]}) begin
        $display("ERROR walk word %0d read %h", addr, rdata);
        errors++;
      end
      cfg_reads++;
      repeat ($urandom_range(0, 3))
        @(negedge clk);
    end
  end

  initial begin
    logic [31:0] rdata;
    int          pad;
    int          amp;
    int          cycle_start;
    automatic int directed [] = '{0, 7, 8, 15, 16, 23, 24, 127, 128, 135, 231, 232, 239, 240,
                                 246, 247, 248, 250, 254, 255};

    // tables: pad 0 swings full scale between neighbours, the rest are random
    for (int p = 0; p < 16; p++) begin
      for (int b = 0; b < 32; b++) begin
        if (p == 0)
          table_value[p][b] = (b % 2 == 0) ? 16'sh7FFF : 16'sh8000;
        else if (p == 1)
          table_value[p][b] = 16'(-b * 300);
        else
          table_value[p][b] = 16'($urandom);
      end
    end

    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (3)
      @(posedge clk);

    // load and read back the table
    for (int a = 0; a < 256; a++)
      cfg_access(1'b1, a, {table_value[a >> 4][2 * (a & 15) + 1],
                           table_value[a >> 4][2 * (a & 15)]}, rdata);
    for (int a = 0; a < 256; a += 17) begin
      cfg_access(1'b0, a, 32'd0, rdata);
      if (rdata !== {table_value[a >> 4][2 * (a & 15) + 1], table_value[a >> 4][2 * (a & 15)]}) begin
        $display("ERROR walk word %0d read back %h", a, rdata);
        errors++;
      end
    end

    // every bin edge, bin 31 and the amplitude clamp, on extreme tables
    foreach (directed[i]) begin
      for (pad = 0; pad < 3; pad++) begin
        amp = directed[i] * 16 + $urandom_range(0, 15);
        send_fit(pad, $urandom, $urandom_range(0, 7), amp, 0, 0, 2'b00);
      end
    end
    send_fit(0, 100, 3, 4096, 5, 8191, 2'b01);
    send_fit(1, 7, 1, 4095, 2, 8000, 2'b11);

    // 20-bit wrap both ways
    send_fit(1, 65535, 7, 255 * 16, 0, 0, 2'b00);
    send_fit(1, 0, 0, 200 * 16, 0, 0, 2'b00);
    send_fit(0, 65534, 6, 8 * 16 + 3, 1, 9 * 16, 2'b01);
    send_fit(0, 0, 0, 9 * 16, 0, 17 * 16, 2'b01);

    // random mix with configuration reads in the background
    reader_on = 1'b1;
    for (int n = 0; n < 400; n++) begin
      send_fit($urandom_range(0, 15), $urandom, $urandom_range(0, 7), $urandom_range(0, 8191),
               $urandom_range(0, 7), $urandom_range(0, 8191), 2'($urandom_range(0, 3)));
      if ($urandom_range(0, 3) == 0)
        result_ready = 1'b0;
      repeat ($urandom_range(0, 6))
        @(negedge clk);
      result_ready = 1'b1;
    end
    reader_on = 1'b0;
    repeat (30)
      @(posedge clk);

    // sustained rates: a single every 28 cycles, a pair every 112, never stalled
    check_stall = 1'b1;
    for (int n = 0; n < 40; n++) begin
      cycle_start = cycle;
      send_fit($urandom_range(0, 15), $urandom, $urandom_range(0, 7), $urandom_range(0, 8191),
               0, 0, 2'b00);
      while (cycle < cycle_start + 27)
        @(negedge clk);
    end
    for (int n = 0; n < 20; n++) begin
      cycle_start = cycle;
      send_fit($urandom_range(0, 15), $urandom, $urandom_range(0, 7), 8191 - n * 8,
               $urandom_range(0, 7), 8 * 16 + 8 + n * 16, 2'b01);
      while (cycle < cycle_start + 27)
        @(negedge clk);
    end
    check_stall = 1'b0;

    // quiet drops the result in flight
    send_fit(2, 1, 1, 1000, 0, 0, 2'b00);
    void'(expected.pop_back());
    repeat (3)
      @(negedge clk);
    quiet = 1'b1;
    repeat (4)
      @(negedge clk);
    quiet = 1'b0;
    send_fit(3, 2, 2, 2000, 0, 0, 2'b00);

    repeat (40)
      @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d results missing", expected.size());
      errors++;
    end
    if (stalls != 0) begin
      $display("ERROR the unit stalled %0d fit results at the sustained rate", stalls);
      errors++;
    end
    $display("results %0d, configuration reads %0d", results, cfg_reads);
    if (errors == 0)
      $display("PASS tb_psf_walk");
    else
      $display("FAIL tb_psf_walk: %0d errors", errors);
    $finish;
  end

endmodule
