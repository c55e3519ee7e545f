// Result buffer: u_rbuf used as a 512-word FIFO
//
// A word from the merger waits in a holding register and is written to the
// macro in the next cycle. The macro is read in each remaining cycle in which
// it holds data and the four-word prefetch FIFO has room. That FIFO drives the
// result port at one word a cycle, with a gap of one cycle for each write.
// Under flush (MBIST) the whole path is emptied.
module psf_rbuf_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [9:0]  level,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] mem_dout
);

  localparam int PREFETCH = 4;

  logic             accept;
  logic             pop;
  logic             hold_valid;
  logic [63:0]      hold_data;
  logic [9:0]       write_ptr;
  logic [9:0]       read_ptr;
  logic             mem_full;
  logic             mem_empty;
  logic             write_issue;
  logic             read_issue;
  logic             mem_men;
  logic             mem_wen;
  logic             mem_ren;
  logic [8:0]       mem_addr;
  logic [63:0]      mem_din;
  logic             read_out;
  logic             capture_valid;
  logic [63:0]      capture_data;
  logic [2:0]       reserved;
  logic [2:0]       count;
  logic [PREFETCH-1:0][63:0] entry;

  // holding register
  assign accept = in_valid && in_ready;
  assign in_ready = !flush && (!hold_valid || write_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
    end else if (flush) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
      hold_data <= in_data;
    end else if (write_issue) begin
      hold_valid <= 1'b0;
    end
  end

  // port schedule
  // The read is allowed on the credit of a word popped in this cycle, which
  // puts res_ready into this decision but keeps the port at one word a cycle.
  assign mem_full = (write_ptr[9] != read_ptr[9]) && (write_ptr[8:0] == read_ptr[8:0]);
  assign mem_empty = (write_ptr == read_ptr);
  assign pop = res_valid && res_ready;
  assign write_issue = !flush && hold_valid && !mem_full;
  assign read_issue = !flush && !write_issue && !mem_empty && ((reserved != 3'(PREFETCH)) || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      reserved <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      reserved <= '0;
    end else begin
      if (write_issue) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 10'd1;
      end
      reserved <= reserved + 3'(read_issue) - 3'(pop);
    end
  end

  // registers at the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
    end else begin
      mem_men <= write_issue || read_issue;
    end
  end

  always_ff @(posedge clk) begin
    mem_wen <= write_issue;
    mem_ren <= read_issue;
    mem_addr <= write_issue ? write_ptr[8:0] : read_ptr[8:0];
    mem_din <= hold_data;
  end

  psf_sram_512x64 u_rbuf (
    .clk      (clk),
    .rst_n    (rst_n),
    .men      (mem_men),
    .wen      (mem_wen),
    .ren      (mem_ren),
    .addr     (mem_addr),
    .din      (mem_din),
    .dout     (mem_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // read data at the macro pins
  always_ff @(posedge clk) begin
    capture_data <= mem_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out <= 1'b0;
      capture_valid <= 1'b0;
    end else if (flush) begin
      read_out <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_out <= mem_men && mem_ren;
      capture_valid <= read_out;
    end
  end

  // prefetch FIFO, entry 0 at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count + 3'(capture_valid) - 3'(pop);
    end
  end

  for (genvar index = 0; index < PREFETCH; index++) begin : g_entry
    logic [63:0] behind;

    if (index == PREFETCH - 1) begin : g_last
      assign behind = capture_data;
    end else begin : g_inner
      assign behind = (count == 3'(index + 1)) ? capture_data : entry[index + 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else if (pop) begin
        entry[index] <= behind;
      end else if (capture_valid && count == 3'(index)) begin
        entry[index] <= capture_data;
      end
    end
  end

  assign res_data = entry[0];
  assign res_valid = (count != 3'd0) && !flush;

  // words in the holding register, the macro and the prefetch path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (flush) begin
      level <= '0;
    end else begin
      level <= level + 10'(accept) - 10'(pop);
    end
  end

endmodule
