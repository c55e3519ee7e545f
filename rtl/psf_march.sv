// March C- engine for one macro, through its BIST port
//
// While run is high the engine takes the macro's BIST port, runs March C- once
// with the solid and once with the checkerboard background at one operation a
// cycle, and then raises done with the accumulated fail flag. Read data is
// registered at the macro pins and compared a cycle later. Between runs every
// register sits behind a closed clock gate.
module psf_march #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  input  logic [DATA_W-1:0] dout,
  output logic              active,
  output logic              done,
  output logic              fail
);

  localparam logic [DATA_W-1:0] EVEN_WORD = {(DATA_W / 2){2'b01}};
  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    QUIET2,
    OPEN,
    MARCH,
    CLOSE,
    SHUT,
    FINISHED
  } state_t;

  state_t state;
  logic [2:0]        element;
  logic              second;
  logic              background;
  logic              finished;
  logic              two_ops;
  logic              descending;
  logic              last_address;
  logic              element_end;
  logic              march_end;
  logic [2:0]        next_element;
  logic              next_second;
  logic              next_background;
  logic [ADDR_W-1:0] next_addr;
  logic              next_write;
  logic              next_value;
  logic              value;
  logic              compare_issue;
  logic              compare_sent;
  logic              compare_due;
  logic [2:0]        expect_sent;
  logic [2:0]        expect_due;
  logic [DATA_W-1:0] dout_q;
  logic [DATA_W-1:0] expected;
  logic              mismatch;
  logic              awake;
  logic              operate;
  logic              sequencer_clk;
  logic              operation_clk;
  logic              issue_clk;
  logic              compare_clk;

  // current operation
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0). The value is the data bit written or expected.
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (bist_addr == '0) : (bist_addr == LAST_ADDR);
  assign element_end = last_address && (second || !two_ops);
  assign march_end = element_end && (element == 3'd5) && background;
  assign value = ((element == 3'd1) || (element == 3'd3)) ? second : ((element == 3'd2) || (element == 3'd4)) ? !second : 1'b0;

  // next operation
  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_background = background;
    next_addr = descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
    if (two_ops && !second) begin
      next_second = 1'b1;
      next_addr = bist_addr;
    end else if (element_end) begin
      next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
      next_background = background || (element == 3'd5);
      next_addr = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
    end
  end

  assign next_write = (next_element == 3'd0) || next_second;
  assign next_value = ((next_element == 3'd1) || (next_element == 3'd3)) ? next_second : ((next_element == 3'd2) || (next_element == 3'd4)) ? !next_second : 1'b0;

  // clock gates
  // In IDLE with run low, and no done, fail, finished, compare or port select
  // held, no sequencer register changes, so its gate stays closed.
  assign awake = run || (state != IDLE) || done || finished || fail || compare_sent || compare_due || bist_en;
  assign operate = (state == OPEN) || (state == MARCH);

  psf_clock_gate u_sequencer_gate (
    .clk        (clk),
    .enable     (awake),
    .test_enable(scan_en),
    .gated_clk  (sequencer_clk)
  );

  psf_clock_gate u_operation_gate (
    .clk        (clk),
    .enable     (operate),
    .test_enable(scan_en),
    .gated_clk  (operation_clk)
  );

  psf_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (compare_issue),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  psf_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (compare_sent),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  // sequencer
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_men <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          finished <= 1'b0;
          if (run) begin
            state <= QUIET;
            active <= 1'b1;
          end
        end
        QUIET: begin
          if (run) begin
            state <= QUIET2;
          end else begin
            state <= IDLE;
            active <= 1'b0;
          end
        end
        QUIET2: begin
          if (run) begin
            state <= OPEN;
          end else begin
            state <= IDLE;
            active <= 1'b0;
          end
        end
        OPEN: begin
          if (run) begin
            state <= MARCH;
            bist_men <= 1'b1;
          end else begin
            state <= CLOSE;
          end
        end
        MARCH: begin
          if (!run || march_end) begin
            state <= CLOSE;
            bist_men <= 1'b0;
            finished <= march_end;
          end
        end
        CLOSE: begin
          state <= SHUT;
        end
        SHUT: begin
          active <= 1'b0;
          if (run && finished) begin
            state <= FINISHED;
            done <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!run) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  // port select
  // A reset stops the enables at once, but A_BIST_EN falls only at the clock
  // edge after, at which the macro has seen both enables low, as its datasheet
  // asks. The reset is therefore synchronous here.
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state == QUIET2 && run) begin
      bist_en <= 1'b1;
    end else if (state == CLOSE) begin
      bist_en <= 1'b0;
    end
  end

  // position in the march
  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second <= 1'b0;
      background <= 1'b0;
    end else if (state == OPEN) begin
      element <= 3'd0;
      second <= 1'b0;
      background <= 1'b0;
    end else if (state == MARCH) begin
      element <= next_element;
      second <= next_second;
      background <= next_background;
    end
  end

  // operation registers at the macro pins
  // The first write is loaded while the port opens, and every later
  // operation as the one before it is done.
  always_ff @(posedge operation_clk) begin
    if (state == OPEN) begin
      bist_addr <= '0;
      bist_wen <= 1'b1;
      bist_ren <= 1'b0;
      bist_din <= '0;
    end else if (state == MARCH) begin
      bist_addr <= next_addr;
      bist_wen <= next_write;
      bist_ren <= !next_write;
      bist_din <= (next_background ? (next_addr[0] ? ~EVEN_WORD : EVEN_WORD) : '0) ^ {DATA_W{next_value}};
    end
  end

  // read data at the macro pins, taken for a compare only
  always_ff @(posedge compare_clk) begin
    dout_q <= dout;
  end

  // compare pipeline
  // The expected value moves on with its compare, since only a compare that
  // falls due reads it.
  assign compare_issue = run && (state == MARCH) && bist_ren;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_sent <= 1'b0;
      compare_due <= 1'b0;
    end else begin
      compare_sent <= compare_issue;
      compare_due <= run && compare_sent;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_sent <= '0;
    end else begin
      expect_sent <= {value, background, bist_addr[0]};
    end
  end

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_due <= '0;
    end else begin
      expect_due <= expect_sent;
    end
  end

  assign expected = (expect_due[1] ? (expect_due[0] ? ~EVEN_WORD : EVEN_WORD) : '0) ^ {DATA_W{expect_due[2]}};
  assign mismatch = compare_due && (dout_q != expected);

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= run && (fail || mismatch);
    end
  end

endmodule
