// Tile arrival scoreboard

module naxos_scoreboard (
  input  logic       clk,
  input  logic       rst,
  input  logic       job_start,
  input  logic [3:0] job_slices_m1,
  input  logic [7:0] job_groups_m1,
  input  logic       land_valid,
  input  logic [3:0] land_slot,
  input  logic [3:0] land_slice,
  input  logic       retire,
  input  logic       admit_valid,
  input  logic [3:0] admit_slot,
  input  logic [3:0] admit_slice,
  input  logic [3:0] query_slot,
  input  logic [3:0] query_slice,
  output logic       query_admitted,
  output logic [7:0] head,
  output logic       reduce_start,
  output logic [7:0] reduce_group,
  output logic       all_retired
);

  // Decode the slice mask
  logic [15:0] slice_mask;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      slice_mask[i] <= (4'(i) <= job_slices_m1);
    end
  end

  // Keep head and its precomputed successor
  logic [7:0]  head_next;
  logic [15:0] head_slot;
  logic [15:0] next_slot;
  logic        head_is_last;
  logic        issued;

  // Decode landing, admission and retirement
  logic [15:0] land_row;
  logic [15:0] land_bit;
  logic [15:0] admit_row;
  logic [15:0] admit_bit;
  logic [15:0] retire_row;

  always_comb begin
    land_row = '0;
    land_bit = '0;
    admit_row = '0;
    admit_bit = '0;
    land_row[land_slot] = land_valid;
    land_bit[land_slice] = 1'b1;
    admit_row[admit_slot] = admit_valid;
    admit_bit[admit_slice] = 1'b1;
  end

  assign retire_row = retire ? head_slot : 16'd0;

  // Update the bitmaps
  logic [15:0] landed [16];
  logic [15:0] admitted [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 16; s++) begin
        landed[s]   <= '0;
        admitted[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        landed[s]   <= (landed[s] | (land_row[s] ? land_bit : 16'd0)) & ~{16{retire_row[s]}};
        admitted[s] <= (admitted[s] | (admit_row[s] ? admit_bit : 16'd0)) & ~{16{retire_row[s]}};
      end
    end
  end

  // Test the head and its successor with the landing as a bypass
  logic [15:0] head_landed;
  logic [15:0] next_landed;
  logic        head_complete;
  logic        next_complete;

  always_comb begin
    head_landed = (|(land_row & head_slot)) ? land_bit : 16'd0;
    next_landed = (|(land_row & next_slot)) ? land_bit : 16'd0;
    for (int s = 0; s < 16; s++) begin
      head_landed = head_landed | (head_slot[s] ? landed[s] : 16'd0);
      next_landed = next_landed | (next_slot[s] ? landed[s] : 16'd0);
    end
  end

  assign head_complete = &(head_landed | ~slice_mask);
  assign next_complete = &(next_landed | ~slice_mask);

  // Hand a complete head to the reducer once
  logic new_complete;
  logic new_issued;
  logic new_retired;
  logic start_now;

  assign new_complete = retire ? next_complete : head_complete;
  assign new_issued = issued & ~retire;
  assign new_retired = retire ? head_is_last : all_retired;
  assign start_now = new_complete & ~new_issued & ~new_retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= '0;
      head_next    <= 8'd1;
      head_slot    <= 16'd1;
      next_slot    <= 16'd2;
      head_is_last <= 1'b0;
      all_retired  <= 1'b1;
      issued       <= 1'b0;
      reduce_start <= 1'b0;
    end else if (job_start) begin
      head         <= '0;
      head_next    <= 8'd1;
      head_slot    <= 16'd1;
      next_slot    <= 16'd2;
      head_is_last <= (job_groups_m1 == 8'd0);
      all_retired  <= 1'b0;
      issued       <= 1'b0;
      reduce_start <= 1'b0;
    end else begin
      if (retire) begin
        head         <= head_next;
        head_next    <= head_next + 8'd1;
        head_slot    <= next_slot;
        next_slot    <= {next_slot[14:0], next_slot[15]};
        head_is_last <= (head_next == job_groups_m1);
      end
      all_retired  <= new_retired;
      issued       <= new_issued | start_now;
      reduce_start <= start_now;
    end
  end

  assign reduce_group = head;

  // Answer the admitted query
  assign query_admitted = admitted[query_slot][query_slice];

  // Check invariants
  logic [15:0] head_landed_row;
  logic [15:0] head_admitted_row;

  always_comb begin
    head_landed_row = '0;
    head_admitted_row = '0;
    for (int s = 0; s < 16; s++) begin
      head_landed_row = head_landed_row | (head_slot[s] ? landed[s] : 16'd0);
      head_admitted_row = head_admitted_row | (head_slot[s] ? admitted[s] : 16'd0);
    end
  end

  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    reset_seen <= reset_seen | (reset_delayed & rst);
    if (reset_seen && !rst) begin
      assert (!(land_valid & retire & (land_slot == head[3:0])))
        else $error("landing hits the slot that retires");
      assert (!retire || ((head_landed_row & slice_mask) == slice_mask))
        else $error("head passes a group that is not complete");
      assert (!retire || (head_admitted_row == slice_mask))
        else $error("slot retires with admitted bits outside the job");
      assert (!retire || (issued && !all_retired))
        else $error("retirement of a group not handed to the reducer");
      assert (!admit_valid || !admitted[admit_slot][admit_slice])
        else $error("admitted bit already set when the slot is allocated");
      assert (!(admit_valid & retire & (admit_slot == head[3:0])))
        else $error("admission into the slot that retires");
      assert (!land_valid || (admitted[land_slot][land_slice] && !landed[land_slot][land_slice]))
        else $error("landing of a tile that was not admitted or already landed");
      assert (!land_valid || (land_slice <= job_slices_m1))
        else $error("landing outside the slice range");
      assert (!job_start || all_retired)
        else $error("job start while groups are still in flight");
      assert (head_slot == (16'd1 << head[3:0]))
        else $error("head one-hot out of step");
    end
  end

endmodule
