// ==========================================================================
// dispatcher.sv : spot slot occupancy, tile choice and job queues
// ==========================================================================

module dispatcher (
  input  logic            clk,
  input  logic            rst_n,
  output logic            alloc_valid,
  output logic [1:0]      alloc_tile,
  output logic [2:0]      alloc_slot,
  input  logic            alloc_take,
  input  logic            post_valid,
  input  logic [1:0]      post_tile,
  input  logic [2:0]      post_slot,
  input  logic            free_valid,
  input  logic [1:0]      free_tile,
  input  logic [2:0]      free_slot,
  output logic [3:0]      queue_valid,
  output logic [3:0][2:0] queue_slot,
  input  logic [3:0]      queue_take
);

  logic [3:0][7:0] occupied;
  logic [3:0][3:0] occupied_count;

  // ------------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : tile

    logic take_here;
    logic free_here;

    assign take_here = alloc_take && (alloc_tile == 2'(t));
    assign free_here = free_valid && (free_tile == 2'(t));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[t]       <= '0;
        occupied_count[t] <= '0;
      end else begin
        for (int slot = 0; slot < 8; slot++) begin
          if (take_here && (alloc_slot == 3'(slot))) begin
            occupied[t][slot] <= 1'b1;
          end else if (free_here && (free_slot == 3'(slot))) begin
            occupied[t][slot] <= 1'b0;
          end
        end
        if (take_here && !free_here) begin
          occupied_count[t] <= occupied_count[t] + 4'd1;
        end else if (free_here && !take_here) begin
          occupied_count[t] <= occupied_count[t] - 4'd1;
        end
      end
    end

  end

  // ------------------------------------------------------------------------
  // Slot offer
  // ------------------------------------------------------------------------

  logic [1:0] first_pair_choice;
  logic [1:0] second_pair_choice;
  logic [1:0] chosen_tile;
  logic [7:0] chosen_free;
  logic [2:0] lowest_free;

  // ties go to the lower index
  assign first_pair_choice  = (occupied_count[1] < occupied_count[0]) ? 2'd1 : 2'd0;
  assign second_pair_choice = (occupied_count[3] < occupied_count[2]) ? 2'd3 : 2'd2;
  assign chosen_tile        = (occupied_count[second_pair_choice] < occupied_count[first_pair_choice])
                            ? second_pair_choice : first_pair_choice;
  assign chosen_free        = ~occupied[chosen_tile];

  always_comb begin
    lowest_free = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (chosen_free[slot]) begin
        lowest_free = 3'(slot);
      end
    end
  end

  // The offer is recomputed only in the cycle after a take. It holds still
  // while it waits and never names the slot just taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_tile  <= 2'd0;
      alloc_slot  <= 3'd0;
    end else if (alloc_take) begin
      alloc_valid <= 1'b0;
    end else if (!alloc_valid) begin
      alloc_valid <= |chosen_free;
      alloc_tile  <= chosen_tile;
      alloc_slot  <= lowest_free;
    end
  end

  // ------------------------------------------------------------------------
  // Job queues in post order
  // ------------------------------------------------------------------------

  for (genvar t = 0; t < 4; t++) begin : queue

    logic [2:0] entry [8];
    logic [3:0] head;
    logic [3:0] tail;
    logic       push;

    // Cannot overflow, because every entry is an occupied slot of this tile.
    assign push           = post_valid && (post_tile == 2'(t));
    assign queue_valid[t] = (head != tail);
    assign queue_slot[t]  = entry[head[2:0]];

    always_ff @(posedge clk) begin
      if (push) begin
        entry[tail[2:0]] <= post_slot;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
      end else begin
        if (push) begin
          tail <= tail + 4'd1;
        end
        if (queue_take[t]) begin
          head <= head + 4'd1;
        end
      end
    end

  end

endmodule
