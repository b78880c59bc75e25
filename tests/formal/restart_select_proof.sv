module restart_select_proof
  import cse_pkg::*;
#(
  parameter int NUM_LANES = 2,
  parameter int PICK_COPIES = 4
) (
  input logic                                  clk,
  input logic                                  core_reset,
  input logic                                  pick_valid,
  input logic [PICK_COPIES-1:0][QUEUE_BITS-1:0] pick_queue,
  input logic [NUM_SLOTS-1:0]                  slot_valid,
  input logic [NUM_SLOTS-1:0][QUEUE_BITS-1:0]  slot_queue,
  input logic [NUM_SLOTS-1:0][WINDOW_BITS-1:0] slot_index,
  input logic [WINDOW_BITS-1:0]                completion_index   // modulo 32
);

  logic                                 select_valid;
  logic [QUEUE_BITS-1:0]                select_queue;
  logic [WINDOW_BITS-1:0]               select_index;
  logic [NUM_LANES-1:0]                 restart_valid;
  logic [NUM_LANES-1:0][QUEUE_BITS-1:0] restart_queue;

  cse_restart_select #(
    .NUM_LANES  (NUM_LANES),
    .PICK_COPIES(PICK_COPIES)
  ) dut (.*);

  // INPUTS THE ENGINE CAN GIVE
  // The copies of the picked queue come from equal registers, and every slot of
  // a picked queue lies within 8 ring indices from its completion index.
  logic [NUM_SLOTS-1:0]   member;
  logic [WINDOW_BITS-1:0] distance;

  always_comb begin
    for (int copy = 1; copy < PICK_COPIES; copy++) begin
      assume (pick_queue[copy] == pick_queue[0]);
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      member[slot] = slot_valid[slot] && slot_queue[slot] == pick_queue[0];
      distance = slot_index[slot] - completion_index;
      if (pick_valid && member[slot]) begin
        assume (distance < QUEUE_INFLIGHT);
      end
    end
  end

  // REFERENCE
  // Walk the window from the completion index and take the first ring index that
  // a slot of the queue holds.
  logic                   found;
  logic [WINDOW_BITS-1:0] oldest_index;
  logic [WINDOW_BITS-1:0] candidate;

  always_comb begin
    found = 1'b0;
    oldest_index = '0;
    for (int step = QUEUE_INFLIGHT - 1; step >= 0; step--) begin
      candidate = completion_index + WINDOW_BITS'(step);
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (member[slot] && slot_index[slot] == candidate) begin
          found = 1'b1;
          oldest_index = candidate;
        end
      end
    end
  end

  // PREVIOUS CYCLE
  logic                   started = 1'b0;
  logic                   was_reset;
  logic                   was_valid;
  logic                   was_found;
  logic [QUEUE_BITS-1:0]  was_queue;
  logic [WINDOW_BITS-1:0] was_index;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_reset <= core_reset;
    was_valid <= pick_valid;
    was_found <= found;
    was_queue <= pick_queue[0];
    was_index <= oldest_index;
  end

  // RESULT AGAINST THE REFERENCE
  // The index is left free without a pick or when the queue has no slot in flight.
  always_comb begin
    if (started) begin
      assert (select_valid == (!was_reset && was_valid));
      assert (restart_valid == {NUM_LANES{!was_reset && was_valid}});
      assert (select_queue == was_queue);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        assert (restart_queue[lane] == was_queue);
      end
      if (was_valid && was_found) begin
        assert (select_index == was_index);
      end
    end
  end

endmodule
