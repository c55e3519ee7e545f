// Behavioural model of the kit's 256x32 single-port SRAM with BIST port
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  localparam int WORDS = 256;

  // March C- reads five times per background, and runs two backgrounds
  localparam int LAST_MARCH_READ = 10 * WORDS;

  logic [31:0] memory [0:WORDS-1];
  logic [31:0] read_data;
  int unsigned bist_reads;

  // Planted fault. +mbist_fault takes one instance name part, or several separated by commas.
  string fault_names;
  bit fault_here;

  // Each dot-separated piece of a name must appear in the path in the same order, so that a name
  // still matches where a flattened netlist has added prefixes to its instances.
  function automatic bit contains(string text, string part);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int i = 0; i <= part.len(); i++)
      if (i == part.len() || part.getc(i) == ".") begin
        string piece;
        bit found;
        piece = part.substr(start, i - 1);
        found = 1'b0;
        for (int j = from; j + piece.len() <= text.len() && !found; j++)
          if (text.substr(j, j + piece.len() - 1) == piece) begin
            found = 1'b1;
            from = j + piece.len();
          end
        if (!found)
          return 1'b0;
        start = i + 1;
      end
    return 1'b1;
  endfunction

  initial begin
    string path;
    int start;
    fault_here = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("mbist_fault=%s", fault_names)) begin
      start = 0;
      for (int i = 0; i <= fault_names.len(); i++)
        if (i == fault_names.len() || fault_names.getc(i) == ",") begin
          if (i > start && contains(path, fault_names.substr(start, i - 1)))
            fault_here = 1'b1;
          start = i + 1;
        end
    end
    if (fault_here)
      $display("%s: bit 0 flips at BIST read %0d", path, LAST_MARCH_READ);
  end

  // A_BIST_EN selects the port. Each port acts on its own clock, which the kit's mux selects the
  // same way, and keeps the model off a derived clock.
  always @(posedge A_CLK) begin
    logic [31:0] merged;
    merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    if (A_BIST_EN === 1'b0) begin
      if (A_MEN && A_WEN) begin
        memory[A_ADDR] <= merged;
        if (A_REN)
          read_data <= merged;
      end else if (A_MEN && A_REN)
        read_data <= memory[A_ADDR];
    end
  end

  always @(posedge A_BIST_CLK) begin
    logic [31:0] merged;
    merged = (memory[A_BIST_ADDR] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM);
    if (A_BIST_EN !== 1'b1)
      bist_reads <= 0;
    else if (A_BIST_MEN && A_BIST_WEN) begin
      memory[A_BIST_ADDR] <= merged;
      if (A_BIST_REN)
        read_data <= merged;
    end else if (A_BIST_MEN && A_BIST_REN) begin
      bist_reads <= bist_reads + 1;
      if (fault_here && bist_reads + 1 == LAST_MARCH_READ)
        read_data <= memory[A_BIST_ADDR] ^ 32'd1;
      else
        read_data <= memory[A_BIST_ADDR];
    end
  end

  assign A_DOUT = read_data;

  // A_BIST_EN may change only with both enables low at the edges either side of the change. The
  // check starts once all three have been seen low, which the block's reset brings, so that a
  // random start state is not judged.
  logic bist_en_before;
  logic men_before;
  logic bist_men_before;
  bit   armed;

  initial armed = 1'b0;

  always @(posedge A_CLK) begin
    if (armed && A_BIST_EN !== bist_en_before)
      assert (men_before === 1'b0 && bist_men_before === 1'b0 && A_MEN === 1'b0 && A_BIST_MEN === 1'b0)
        else $error("%m: A_BIST_EN went %b with A_MEN %b%b, A_BIST_MEN %b%b at the edges around it",
                    A_BIST_EN, men_before, A_MEN, bist_men_before, A_BIST_MEN);
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b0 && A_BIST_MEN === 1'b0)
      armed <= 1'b1;
    bist_en_before <= A_BIST_EN;
    men_before <= A_MEN;
    bist_men_before <= A_BIST_MEN;
  end

  // Each port's memory enable comes only with a read or a write, so that an idle port draws no
  // access current. Checked once armed.
  always @(posedge A_CLK) begin
    if (armed) begin
      assert (A_MEN !== 1'b1 || A_REN === 1'b1 || A_WEN === 1'b1)
        else $error("%m: A_MEN high with neither A_REN nor A_WEN");
      assert (A_BIST_MEN !== 1'b1 || A_BIST_REN === 1'b1 || A_BIST_WEN === 1'b1)
        else $error("%m: A_BIST_MEN high with neither A_BIST_REN nor A_BIST_WEN");
    end
  end

  // No block uses the write-through read, so a write with its read enable high only adds the
  // read's current. Each port is judged while the kit's mux selects it.
  always @(posedge A_CLK) begin
    if (armed) begin
      assert (A_BIST_EN !== 1'b0 || A_MEN !== 1'b1 || A_WEN !== 1'b1 || A_REN !== 1'b1)
        else $error("%m: write with A_REN high");
      assert (A_BIST_EN !== 1'b1 || A_BIST_MEN !== 1'b1 || A_BIST_WEN !== 1'b1
              || A_BIST_REN !== 1'b1)
        else $error("%m: BIST write with A_BIST_REN high");
    end
  end

  // This macro holds the walk tables alone (u_walk in each partition). The walk unit reads it
  // once or twice per pulse, and a pulse keeps the unit for at least ten cycles; a configuration
  // access comes once per ring command, many cycles apart. So no more than three accesses of the
  // functional port fall in any eight consecutive cycles: more means reads that nothing uses.
  logic [7:0] recent_access;
  int unsigned recent_count;

  initial recent_access = 8'd0;

  always @(posedge A_CLK) begin
    logic this_access;
    this_access = armed && A_BIST_EN === 1'b0 && A_MEN === 1'b1;
    recent_count = $countones({recent_access[6:0], this_access});
    if (armed)
      assert (recent_count <= 3)
        else $error("%m: %0d accesses in eight cycles, against at most three", recent_count);
    recent_access <= {recent_access[6:0], this_access};
  end

endmodule
