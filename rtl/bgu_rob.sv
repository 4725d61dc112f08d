// Reorder buffer: lane results written by cell and channel group into two ping-pong buffers.
module bgu_rob
  import bgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Pass interface, cycle 0
  input  logic                          pass_valid,
  input  logic                          pass_buf,
  input  logic [5:0]                    pass_cell,
  input  logic                          pass_slot,
  input  logic [1:0]                    pass_cg,
  input  logic                          pass_half,
  input  logic                          pass_start,
  input  logic                          pass_end,
  output logic [1:0]                    rob_free,

  // Lanes
  output logic                          lane_enable,
  output logic                          read_half,
  input  logic [LANES-1:0][15:0]        lane_value,

  // Writeback
  output logic [1:0]                    buffer_full,
  output logic [1:0][CELLS-1:0][1:0]    slot_valid,
  output logic [1:0][6:0]               occupied_cells,
  output logic [1:0]                    write_next,
  input  logic                          start_valid,
  input  logic                          start_buf,
  input  logic                          read_valid,
  input  logic                          read_buf,
  input  logic [1:0][7:0]               read_addr,     // per slot macro
  output logic [1:0][127:0]             read_data,

  // Status
  output logic                          duplicate,
  output logic                          rob_idle
);

  localparam int WRITE_STAGE = 7;
  localparam logic LAST_HALF = 1'(PASSES_PER_GROUP - 1);

  // PASS TAG PIPELINE, STAGES 1 TO 6
  logic [6:1]      stage_valid;
  logic [6:1]      stage_end;
  logic [6:1]      stage_buf;
  logic [6:1]      stage_slot;
  logic [6:1]      stage_half;
  logic [6:1][5:0] stage_cell;
  logic [6:1][1:0] stage_cg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], pass_valid};
      stage_end <= {stage_end[5:1], pass_end};
    end
  end

  always_ff @(posedge clk) begin
    stage_buf <= {stage_buf[5:1], pass_buf};
    stage_slot <= {stage_slot[5:1], pass_slot};
    stage_half <= {stage_half[5:1], pass_half};
    stage_cell <= {stage_cell[5:1], pass_cell};
    stage_cg <= {stage_cg[5:1], pass_cg};
  end

  assign lane_enable = |stage_valid[5:1];
  assign read_half = stage_half[1];

  // WRITE REGISTER, STAGE 7
  logic         write_valid;
  logic         write_buf;
  logic         write_slot;
  logic         write_half;
  logic [5:0]   write_cell;
  logic [1:0]   write_cg;
  logic [127:0] write_data;
  logic         write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    write_buf <= stage_buf[6];
    write_slot <= stage_slot[6];
    write_half <= stage_half[6];
    write_cell <= stage_cell[6];
    write_cg <= stage_cg[6];
  end

  // At four lanes the first half-row waits a cycle here, because the macro has no write mask
  generate
    if (PASSES_PER_GROUP > 1) begin : g_half_row
      logic [63:0] held_half;

      always_ff @(posedge clk) begin
        if (stage_valid[6] && !stage_half[6]) begin
          held_half <= lane_value;
        end
      end

      always_ff @(posedge clk) begin
        write_data <= {lane_value, held_half};
      end
    end else begin : g_full_row
      always_ff @(posedge clk) begin
        write_data <= lane_value;
      end
    end
  endgenerate

  assign write_enable = write_valid && (write_half == LAST_HALF);

  // Macro writes one cycle ahead, for the writeback's read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        write_next[b] <= stage_valid[5] && (stage_half[5] == LAST_HALF) && (stage_buf[5] == 1'(b));
      end
    end
  end

  // VALID BITS AND DUPLICATES
  // Marked in stage 5 so that writeback can start in cycle 6 and read from cycle 8, after the
  // last row of the chunk is written in cycle 7
  localparam int MARK_STAGE = 5;

  logic       first_pass;
  logic       mark_buf;
  logic [5:0] mark_cell;
  logic       mark_slot;
  logic       valid_clk;
  logic       valid_clk_enable;
  logic       slot_taken;
  logic       cell_empty;

  assign first_pass = stage_valid[MARK_STAGE] && (stage_cg[MARK_STAGE] == 2'd0) && !stage_half[MARK_STAGE];
  assign mark_buf = stage_buf[MARK_STAGE];
  assign mark_cell = stage_cell[MARK_STAGE];
  assign mark_slot = stage_slot[MARK_STAGE];
  assign valid_clk_enable = !rst_n || first_pass || start_valid;
  assign slot_taken = slot_valid[mark_buf][mark_cell][mark_slot];
  assign cell_empty = !(|slot_valid[mark_buf][mark_cell]);

  bgu_icg u_valid_icg (
    .clk         (clk),
    .enable      (valid_clk_enable),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  // Writeback takes its copy of a buffer's bits in the start cycle, so the start clears them
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      occupied_cells <= '0;
    end else begin
      if (start_valid) begin
        slot_valid[start_buf] <= '0;
        occupied_cells[start_buf] <= '0;
      end
      if (first_pass) begin
        slot_valid[mark_buf][mark_cell][mark_slot] <= 1'b1;
        if (cell_empty) begin
          occupied_cells[mark_buf] <= occupied_cells[mark_buf] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate <= 1'b0;
    end else begin
      duplicate <= first_pass && slot_taken;
    end
  end

  // BUFFER STATE
  // A buffer goes back to the gather when writeback starts it, since the gather then holds every
  // pass to a cell that writeback has not read yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_free <= 2'b11;
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (pass_start && (pass_buf == 1'(b))) begin
          rob_free[b] <= 1'b0;
        end else if (start_valid && (start_buf == 1'(b))) begin
          rob_free[b] <= 1'b1;
        end
        if (stage_end[MARK_STAGE] && (stage_buf[MARK_STAGE] == 1'(b))) begin
          buffer_full[b] <= 1'b1;
        end else if (start_valid && (start_buf == 1'(b))) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  assign rob_idle = !pass_valid && !pass_start && !pass_end && !(|stage_valid) && !(|stage_end) && !write_valid && (buffer_full == 2'b00) && (rob_free == 2'b11);

  // MACROS, BUFFER A AND B BY SLOT 0 AND 1
  logic read_buf_delayed;
  logic [1:0][1:0][127:0] macro_data;

  always_ff @(posedge clk) begin
    read_buf_delayed <= read_buf;
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic macro_write;
      logic macro_read;

      assign macro_write = write_enable && (write_buf == 1'(b)) && (write_slot == 1'(s));
      assign macro_read = read_valid && (read_buf == 1'(b));

      bgu_sram_rob u_sram (
        .clk          (clk),
        .enable       (macro_write || macro_read),
        .write_enable (macro_write),
        .addr         (macro_write ? {write_cell, write_cg} : read_addr[s]),
        .write_data   (write_data),
        .read_data    (macro_data[b][s])
      );
    end
  end

  assign read_data = macro_data[read_buf_delayed];

  // CHECKS
  // Bank read (cycle 1) to macro write is WRITE_STAGE cycles for the last half and one more for a held half.
  // Both look back past a short reset, so they wait until the core has been out of reset that long.
  logic [3:0] cycles_out_of_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_out_of_reset <= '0;
    end else if (cycles_out_of_reset <= 4'(WRITE_STAGE)) begin
      cycles_out_of_reset <= cycles_out_of_reset + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && (cycles_out_of_reset > 4'(WRITE_STAGE))) begin
      assert (write_enable == $past(pass_valid && (pass_half == LAST_HALF), WRITE_STAGE))
        else $error("ROB write latency differs from %0d cycles", WRITE_STAGE);
      if (PASSES_PER_GROUP > 1) begin
        assert (!$past(pass_valid && !pass_half, WRITE_STAGE + 1) || write_enable)
          else $error("held half-row not written within 8 cycles of its bank read");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_enable && read_valid && (write_buf == read_buf)))
        else $error("ROB buffer read and written in one cycle");
      assert (!(first_pass && start_valid && (mark_buf == start_buf)))
        else $error("ROB buffer written while writeback starts it");
    end
  end

endmodule
