// Configuration ring node, one ring_clk stage
//
// Every byte of the ring passes through one register stage. A frame for this
// node is accepted or refused at its header, captured into held registers as it
// passes, and handed to the core as a four-phase request/acknowledge handshake.
// Read data comes back with the acknowledge and is sent out by a later COLLECT.
module psf_ring_node
  import psf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic [2:0]  node_id,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic [2:0]  cmd_op,
  output logic [15:0] cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata
);

  localparam logic [3:0] LAST_BYTE = 4'(FRAME_BYTES - 1);

  logic [3:0]  byte_index;
  logic        header;
  logic        data_byte;
  logic        for_us;
  logic [2:0]  header_op;
  logic        access_op;
  logic        node_idle;
  logic        accept;
  logic        refuse;
  logic        collect_hit;
  logic        capturing;
  logic        collecting;
  logic        request;
  logic        read_valid;
  logic        held_read;
  logic [79:0] held_fields;
  logic [63:0] read_data;
  logic [7:0]  byte_out;
  logic        ack;
  logic        ack_sync;
  logic        core_ready;
  logic        core_ready_sync;
  logic        request_sync;
  logic        start;
  logic        finish;
  logic        cmd_valid_next;
  logic        ack_next;
  logic [63:0] read_hold;
  logic        aligned;

  // byte position in the frame
  // The reset value marks the middle of a frame, so that after a reset the
  // first header is taken only after a cycle with valid low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 4'(FRAME_BYTES);
    end else if (!ring_in_valid) begin
      byte_index <= '0;
    end else if (byte_index != 4'(FRAME_BYTES)) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // alignment after reset
  // Bytes pass on only once a cycle with valid low has been seen, so that every
  // node loses a frame cut by the reset release whole.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
    end
  end

  assign header = ring_in_valid && (byte_index == 4'd0);
  assign data_byte = ring_in_valid && (byte_index >= 4'd3) && (byte_index <= LAST_BYTE);

  // header decision
  assign for_us = header && (ring_in[7:5] == node_id);
  assign header_op = ring_in[4:2];
  assign access_op = (header_op == OP_REG_WRITE) || (header_op == OP_REG_READ) || (header_op == OP_MEM_WRITE) || (header_op == OP_MEM_READ);

  assign node_idle = !request && !ack_sync && core_ready_sync;
  assign accept = for_us && access_op && node_idle;
  assign refuse = for_us && access_op && !node_idle;
  assign collect_hit = for_us && (header_op == OP_COLLECT) && read_valid;

  // frame flags
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      capturing <= 1'b0;
      collecting <= 1'b0;
    end else if (!ring_in_valid || byte_index == LAST_BYTE) begin
      capturing <= 1'b0;
      collecting <= 1'b0;
    end else if (header) begin
      capturing <= accept;
      collecting <= collect_hit;
    end
  end

  // held op, address and data
  // No reset, because they are stable for the whole handshake and only
  // reloaded by a frame accepted while the node and its core are idle.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      cmd_op <= header_op;
    end
    if (capturing && ring_in_valid) begin
      held_fields <= {ring_in, held_fields[79:8]};
    end
  end

  assign held_read = (cmd_op == OP_REG_READ) || (cmd_op == OP_MEM_READ);
  assign cmd_addr = held_fields[15:0];
  assign cmd_wdata = held_fields[79:16];

  // request and read data
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      if (capturing && ring_in_valid && byte_index == LAST_BYTE) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request <= 1'b0;
      end

      if (request && ack_sync && held_read) begin
        read_valid <= 1'b1;
      end else if (collect_hit || (accept && (header_op == OP_REG_READ || header_op == OP_MEM_READ))) begin
        read_valid <= 1'b0;
      end

      if (request && ack_sync && held_read) begin
        read_data <= read_hold;
      end else if (collecting && data_byte) begin
        read_data <= {8'h00, read_data[63:8]};
      end
    end
  end

  // forwarded byte
  always_comb begin
    byte_out = ring_in;
    if (refuse) begin
      byte_out[1] = 1'b1;
    end
    if (collect_hit) begin
      byte_out[0] = 1'b1;
    end
    if (collecting && data_byte) begin
      byte_out = read_data[7:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= byte_out;
      ring_out_valid <= ring_in_valid && aligned;
    end
  end

  // core status into ring_clk
  psf_sync u_sync_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  psf_sync u_sync_ready (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  // request into clk
  psf_sync u_sync_request (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // core side handshake
  // A core reset drops cmd_valid and ack while request may stay high, so the
  // same held access is simply done again after the reset. An access that is
  // under way when the ring side is reset runs to its end, because core_ready
  // stays low until then and keeps the ring side from loading a new frame.
  assign start = request_sync && !ack && !cmd_valid;
  assign finish = cmd_valid && cmd_done;

  always_comb begin
    cmd_valid_next = cmd_valid;
    ack_next = ack;
    if (start) begin
      cmd_valid_next = 1'b1;
    end
    if (finish) begin
      cmd_valid_next = 1'b0;
      ack_next = 1'b1;
    end
    if (ack && !request_sync) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      cmd_valid <= cmd_valid_next;
      ack <= ack_next;
      core_ready <= !cmd_valid_next && !ack_next;
    end
  end

  // read data holding register
  // No reset. It is loaded only as ack rises and is stable while ack is high,
  // which is when the ring side copies it.
  always_ff @(posedge clk) begin
    if (finish) begin
      read_hold <= cmd_rdata;
    end
  end

endmodule
