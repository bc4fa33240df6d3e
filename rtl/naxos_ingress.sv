// Weight stream ingress

module naxos_ingress (
  input  logic            clk,
  input  logic            rst_port,
  input  logic            rst,
  input  logic            job_start,
  input  logic            job_busy,
  input  logic [3:0]      job_slices_m1,
  input  logic [7:0]      job_groups_m1,
  input  logic            w_valid,
  output logic            w_ready,
  input  logic [255:0]    w_data,
  input  logic [15:0]     w_scale,
  input  logic [11:0]     w_tag,
  input  logic [1:0]      bank_release,
  input  logic            tile_dropped,
  output logic [1:0]      bank_full,
  output logic [1:0]      bank_fill_done,
  output logic [1:0][7:0] bank_group,
  output logic [1:0][3:0] bank_slice,
  output logic            bank_order,
  output logic            err_range,
  output logic [1:0]      wr_en,
  output logic [5:0]      wr_addr,
  output logic [255:0]    wr_elem,
  output logic [15:0]     wr_scale
);

  // Skid buffer at the pins
  logic         main_valid;
  logic [255:0] main_data;
  logic [15:0]  main_scale;
  logic [11:0]  main_tag;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [15:0]  skid_scale;
  logic [11:0]  skid_tag;

  logic accept;
  logic take;
  logic main_load;
  logic skid_valid_next;

  assign accept = w_valid & w_ready;
  assign main_load = ~main_valid | take;
  assign skid_valid_next = ~main_load & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data  <= skid_valid ? skid_data : w_data;
      main_scale <= skid_valid ? skid_scale : w_scale;
      main_tag   <= skid_valid ? skid_tag : w_tag;
    end
    if (~skid_valid) begin
      skid_data  <= w_data;
      skid_scale <= w_scale;
      skid_tag   <= w_tag;
    end
  end

  // Count beats at the pins
  // The count follows a register of the handshake, which keeps w_valid off the incrementer.
  logic       accepted;
  logic [5:0] port_beat;
  logic [5:0] beat_index;
  logic       credit;
  logic       tile_boundary_next;

  assign beat_index = port_beat + 6'(accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted  <= 1'b0;
      port_beat <= '0;
    end else begin
      accepted  <= accept;
      port_beat <= beat_index;
    end
  end

  // Only the first beat of a tile needs credit. The other beats of a started tile never wait for it.
  assign tile_boundary_next = accept ? (beat_index == 6'd63) : (beat_index == 6'd0);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      w_ready <= 1'b0;
    end else begin
      w_ready <= ~rst & ~skid_valid_next & (~tile_boundary_next | credit);
    end
  end

  // Decode the tag of a first beat
  logic [7:0] tag_group;
  logic [3:0] tag_slice;
  logic       tag_out_of_range;

  assign tag_group = main_tag[11:4];
  assign tag_slice = main_tag[3:0];
  assign tag_out_of_range = (tag_group > job_groups_m1) | (tag_slice > job_slices_m1);

  // Choose a free bank
  logic [1:0] bank_reserved;
  logic [1:0] bank_free;
  logic       free_bank;

  assign bank_free = ~bank_reserved & (~bank_full | bank_release);
  assign free_bank = ~bank_free[0];

  // Consume the buffered beats
  logic       in_tile;
  logic       tile_drop;
  logic       fill_bank;
  logic [5:0] tile_beat;
  logic       start_ok;
  logic       start_fill;
  logic       start_drop;
  logic       write_beat;
  logic       write_bank;

  assign start_ok = job_busy & (tag_out_of_range | (|bank_free));
  assign take = main_valid & (in_tile | start_ok);
  assign start_fill = take & ~in_tile & ~tag_out_of_range;
  assign start_drop = take & ~in_tile & tag_out_of_range;
  assign write_beat = take & (in_tile ? ~tile_drop : ~tag_out_of_range);
  assign write_bank = in_tile ? fill_bank : free_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tile   <= 1'b0;
      tile_drop <= 1'b0;
      fill_bank <= 1'b0;
      tile_beat <= '0;
    end else if (take) begin
      if (~in_tile) begin
        in_tile   <= 1'b1;
        tile_drop <= tag_out_of_range;
        fill_bank <= free_bank;
        tile_beat <= 6'd1;
      end else begin
        in_tile   <= (tile_beat != 6'd63);
        tile_beat <= tile_beat + 6'd1;
      end
    end
  end

  // Register the bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en          <= '0;
      wr_addr        <= '0;
      bank_fill_done <= '0;
    end else begin
      wr_en          <= '0;
      bank_fill_done <= '0;
      if (write_beat) begin
        wr_en[write_bank]          <= 1'b1;
        wr_addr                    <= in_tile ? tile_beat : 6'd0;
        bank_fill_done[write_bank] <= in_tile & (tile_beat == 6'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_elem  <= main_data;
    wr_scale <= main_scale;
  end

  // Track bank state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full     <= '0;
      bank_reserved <= '0;
      bank_order    <= 1'b0;
      bank_group    <= '0;
      bank_slice    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_full[b]     <= (bank_full[b] & ~bank_release[b]) | bank_fill_done[b];
        bank_reserved[b] <= bank_reserved[b] & ~bank_fill_done[b];
      end
      if (start_fill) begin
        bank_reserved[free_bank] <= 1'b1;
        bank_group[free_bank]    <= tag_group;
        bank_slice[free_bank]    <= tag_slice;
      end
      if (bank_fill_done[0]) begin
        bank_order <= bank_full[1] & ~bank_release[1];
      end
      if (bank_fill_done[1]) begin
        bank_order <= ~(bank_full[0] & ~bank_release[0]);
      end
    end
  end

  // Count admitted tiles against the job size
  // The product takes two cycles, and credit is held off for the two cycles after a start.
  logic [8:0]  groups;
  logic [4:0]  slices;
  logic [12:0] tile_total;
  logic [12:0] admit_count;
  logic        fill_started;
  logic        job_start_delayed;

  always_ff @(posedge clk) begin
    groups     <= 9'(job_groups_m1) + 9'd1;
    slices     <= 5'(job_slices_m1) + 5'd1;
    tile_total <= 13'(groups) * 13'(slices);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_count       <= '0;
      fill_started      <= 1'b0;
      job_start_delayed <= 1'b0;
      credit            <= 1'b0;
      err_range         <= 1'b0;
    end else begin
      fill_started      <= start_fill;
      job_start_delayed <= job_start;
      err_range         <= start_drop;
      if (job_start) begin
        admit_count <= '0;
      end else begin
        admit_count <= admit_count + 13'(fill_started) - 13'(tile_dropped);
      end
      credit <= job_busy & ~job_start & ~job_start_delayed & (admit_count != tile_total);
    end
  end

  // Check invariants
  // Arm the checks after two successive cycles of reset. A simulation from a random state runs before the
  // reset acts, and the synchronizer can start with a one-cycle pulse that resets only part of the logic.
  logic reset_delayed = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    reset_seen <= reset_seen | (reset_delayed & rst);
    if (reset_seen && !rst) begin
      assert (!(|(wr_en & bank_full)))
        else $error("ingress writes a full bank");
      assert (!(bank_fill_done[0] & bank_fill_done[1]))
        else $error("two banks completed at once");
      assert (!(accept & skid_valid))
        else $error("beat accepted while the skid register is full");
      assert (admit_count <= tile_total || job_start_delayed || job_start)
        else $error("admitted tiles exceed the job size");
    end
  end

endmodule
