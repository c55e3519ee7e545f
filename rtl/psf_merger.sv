// Result merger of the four partitions
//
// Each partition's result stream is registered at the top's edge by a skid
// stage of two words, so that its ready comes from a register and the stream
// still runs at full rate. A round-robin arbiter passes one word a cycle to the
// result buffer. Under flush (MBIST) every stage is emptied and ready is low.
module psf_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic [3:0][63:0] in_data,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,
  output logic [63:0]      out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [3:0][63:0] main_data;
  logic [3:0][63:0] skid_data;
  logic [3:0]       main_valid;
  logic [3:0]       skid_valid;
  logic [3:0]       take;
  logic [3:0]       ready;
  logic [3:0]       grant;
  logic [1:0]       last;
  logic [1:0]       pick;
  logic [1:0]       candidate;

  // round robin, starting after the last partition served
  always_comb begin
    pick = last;
    for (int offset = 4; offset >= 1; offset--) begin
      candidate = last + 2'(offset);
      if (main_valid[candidate]) begin
        pick = candidate;
      end
    end
  end

  assign out_valid = |main_valid;
  assign out_data = main_data[pick];

  always_comb begin
    grant = '0;
    grant[pick] = out_valid && out_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (out_valid && out_ready) begin
      last <= pick;
    end
  end

  // edge skid stages
  assign in_ready = flush ? 4'b0000 : ready;
  assign take = in_valid & in_ready;

  for (genvar part = 0; part < 4; part++) begin : g_edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid[part] <= 1'b0;
        skid_valid[part] <= 1'b0;
        ready[part] <= 1'b0;
      end else if (flush) begin
        main_valid[part] <= 1'b0;
        skid_valid[part] <= 1'b0;
        ready[part] <= 1'b0;
      end else begin
        if (grant[part]) begin
          main_valid[part] <= skid_valid[part] || take[part];
          skid_valid[part] <= 1'b0;
        end else if (take[part] && main_valid[part]) begin
          skid_valid[part] <= 1'b1;
        end else if (take[part]) begin
          main_valid[part] <= 1'b1;
        end
        ready[part] <= grant[part] || !(skid_valid[part] || (take[part] && main_valid[part]));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_data[part] <= '0;
        skid_data[part] <= '0;
      end else begin
        if (grant[part] && skid_valid[part]) begin
          main_data[part] <= skid_data[part];
        end else if (take[part] && (grant[part] || !main_valid[part])) begin
          main_data[part] <= in_data[part];
        end
        if (take[part] && main_valid[part] && !grant[part]) begin
          skid_data[part] <= in_data[part];
        end
      end
    end
  end

endmodule
