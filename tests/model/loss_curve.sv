// Pairing loss curve of the reference model

module loss_curve;
  import puffbird_model_pkg::*;

  localparam int WARM_UP = 20_000;
  localparam int STEPS = 400_000;

  bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [24:0] random_key();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 25'((state * 64'h2545_F491_4F6C_DD1D) >> 39);
  endfunction

  function automatic fifo_item capsule(int kind, bit [24:0] key);
    fifo_item it;
    it = new();
    it.kind = kind;
    it.stream = 2 * int'(key[24:16]) + kind;
    it.cid = key[15:0];
    it.exact = 1;
    return it;
  endfunction

  // Keep n commands outstanding: each step answers a random one, which frees
  // its entry if it was stored, and issues a new command with a fresh key.
  function automatic real lost_percent(int n);
    core_model table_model;
    bit [24:0] outstanding[$];
    bit busy[bit [24:0]];
    expect_t x;
    bit [24:0] key;
    int slot;
    longint unsigned inserts;
    longint unsigned lost;
    table_model = new();
    inserts = 0;
    lost = 0;
    for (int step = -n; step < WARM_UP + STEPS; step++) begin
      if (step >= 0) begin
        slot = int'(random_key() % 25'(n));
        void'(table_model.capsule(capsule(ITEM_RESP, outstanding[slot]), 1));
        busy.delete(outstanding[slot]);
        outstanding.delete(slot);
      end
      do
        key = random_key();
      while (busy.exists(key));
      x = table_model.capsule(capsule(ITEM_CMD, key), 1);
      if (step >= WARM_UP) begin
        inserts++;
        if (x.valid && x.value[255:252] == 4'(KIND_OVERFLOW))
          lost++;
      end
      outstanding.push_back(key);
      busy[key] = 1;
    end
    return 100.0 * real'(lost) / real'(inserts);
  endfunction

  initial begin
    int sizes[5] = '{256, 512, 1024, 1536, 2048};
    $display("outstanding commands   inserts lost (%%)");
    foreach (sizes[i])
      $display("%20d   %16.3f", sizes[i], lost_percent(sizes[i]));
    $finish;
  end

endmodule
