// Result FIFO of four words. The head word sits in the output register, so out_data
// and out_valid come straight from flops, and three more words wait in a small ring
// behind it. A push is taken only while a slot is free before the pop of the same
// cycle. Each word register is clocked only when it takes a word.
module psf_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        quiet,

  // from the walk unit
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        push_ready,

  // toward the merger
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic [63:0] entry [3];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;
  logic        pop;
  logic        take;
  logic        head_from_ring;
  logic        head_from_push;
  logic        ring_write;
  logic        ring_read;
  logic [63:0] ring_head;
  logic        head_load;
  logic        head_clk;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    if (slot == 2'd2)
      return 2'd0;
    else
      return slot + 2'd1;
  endfunction

  // moves of this cycle
  assign pop = out_valid & out_ready;
  assign push_ready = ~(out_valid & (count == 2'd3));
  assign take = push & push_ready;
  assign head_from_ring = pop & (count != 2'd0);
  assign head_from_push = take & (~out_valid | (pop & (count == 2'd0)));
  assign ring_write = take & ~head_from_push;
  assign ring_read = head_from_ring;

  // oldest word of the ring
  always_comb begin
    case (read_ptr)
      2'd0:
        ring_head = entry[0];
      2'd1:
        ring_head = entry[1];
      default:
        ring_head = entry[2];
    endcase
  end

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      count <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else if (quiet) begin
      out_valid <= 1'b0;
      count <= 2'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (head_from_ring || head_from_push)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;

      count <= count + {1'b0, ring_write} - {1'b0, ring_read};

      if (ring_write)
        write_ptr <= next_slot(write_ptr);

      if (ring_read)
        read_ptr <= next_slot(read_ptr);
    end
  end

  // ring words, each behind its own gate
  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] word;

    assign entry_load = ring_write && (write_ptr == 2'(k));

    psf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[k] = word;
  end

  // head word
  assign head_load = head_from_ring || head_from_push;

  psf_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_ring)
      out_data <= ring_head;
    else
      out_data <= push_data;
  end

endmodule
