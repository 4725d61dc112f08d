// Writeback: reads finished reorder buffers in grid order and sends one scaled INT8 beat per cell.
module bgu_writeback
  import bgu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Configuration
  input  logic [7:0]                    scale_one,
  input  logic [7:0]                    scale_two,
  input  logic [4:0]                    shift,

  // Reorder buffer
  input  logic [1:0]                    buffer_full,
  input  logic [1:0][CELLS-1:0][1:0]    slot_valid,
  input  logic [1:0][6:0]               occupied_cells,
  output logic                          start_valid,
  output logic                          start_buf,
  output logic                          release_valid,
  output logic                          release_buf,
  output logic                          read_valid,
  output logic                          read_buf,
  output logic [1:0][7:0]               read_addr,     // per slot macro
  input  logic [1:0][127:0]             read_data,

  // Output stream
  output logic                          bev_valid,
  input  logic                          bev_ready,
  output logic [255:0]                  bev_data,
  output logic                          bev_last,

  // Status
  output logic                          chunk_sent,
  output logic                          writeback_idle
);

  // Eight lanes gather as fast as writeback reads, so a run of empty cells needs twelve beats in hand
  localparam int FIFO_DEPTH = (LANES == 8) ? 12 : 4;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  localparam int STAGES = 8;

  // BUFFER START
  logic                       start_pointer;
  logic [1:0]                 output_pending;
  logic                       read_active;
  logic [1:0][CELLS-1:0][1:0] copy_valid;
  logic [CELLS-1:0]           start_occupied;

  logic read_free;

  assign start_buf = start_pointer;
  assign start_valid = buffer_full[start_pointer] && read_free && !output_pending[start_pointer];

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      start_occupied[c] = |slot_valid[start_pointer][c];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic                 copy_clk;
    logic [CELLS-1:0][1:0] copy;

    bgu_icg u_icg (
      .clk         (clk),
      .enable      (start_valid && (start_pointer == 1'(b))),
      .test_enable (test_enable),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= slot_valid[b];
    end

    assign copy_valid[b] = copy;
  end

  // READ WALKER
  // A cell with one valid slot reads one macro, so the next occupied cell is read from the other
  // macro in the same cycles when it holds only the other slot; its beat follows in the FIFO
  logic             read_buffer;
  logic [CELLS-1:0] remaining;
  logic [6:0]       cells_left;
  logic             in_cell;
  logic [5:0]       current_cell;
  logic [5:0]       paired_cell;
  logic             paired;
  logic             paired_slot;
  logic [1:0]       group;
  logic [5:0]       next_cell;
  logic [5:0]       second_cell;
  logic             next_ready;
  logic             released;
  logic [COUNT_W-1:0] reserved;
  logic             credit_ok;
  logic             pair_ok;
  logic             issue_first;
  logic             issue_pair;
  logic             issue_next;
  logic             read_done;
  logic [8:0]       reads_left;
  logic             release_now;
  logic             pop;
  logic             push_any;
  logic [5:0]       lowest_cell;
  logic [5:0]       following_cell;
  logic [1:0]       next_slots;
  logic [1:0]       second_slots;

  assign next_slots = copy_valid[read_buffer][next_cell];
  assign second_slots = copy_valid[read_buffer][second_cell];
  assign credit_ok = reserved < COUNT_W'(FIFO_DEPTH);
  assign pair_ok = (cells_left >= 7'd2) && (reserved <= COUNT_W'(FIFO_DEPTH - 2)) && (next_slots != 2'b11) && (second_slots != 2'b11) && (next_slots != second_slots);
  assign issue_next = read_active && in_cell;
  assign issue_first = read_active && !in_cell && (cells_left != 7'd0) && next_ready && credit_ok;
  assign issue_pair = issue_first && pair_ok;
  assign read_done = (cells_left == 7'd0) && !in_cell;

  // The next buffer may start in the cycle of the last read issue, so reads run on without a gap
  assign read_free = !read_active || (issue_next && (group == 2'd3) && (cells_left == 7'd0) && (released || release_now));

  // Lowest and second-lowest remaining cells; a start looks at the new buffer directly
  logic [CELLS-1:0] search;
  logic [CELLS-1:0] search_rest;

  assign search = start_valid ? start_occupied : remaining;
  assign search_rest = search & (search - 64'd1);

  always_comb begin
    logic [7:0] group_any;
    logic [2:0] first_group;
    logic [2:0] first_bit;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |search[8*g +: 8];
    end
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    first_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (search[8*first_group + i]) begin
        first_bit = 3'(i);
      end
    end
    lowest_cell = {first_group, first_bit};
  end

  always_comb begin
    logic [7:0] group_any;
    logic [2:0] first_group;
    logic [2:0] first_bit;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |search_rest[8*g +: 8];
    end
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    first_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (search_rest[8*first_group + i]) begin
        first_bit = 3'(i);
      end
    end
    following_cell = {first_group, first_bit};
  end

  // A release leaves at most 8 + PASS_AFTER_FREE read issues, all free of stalls, so the last
  // read of this buffer comes just before the first ROB write of a pass issued on the release.
  // The gather issues its first pass two cycles after rob_free rises (issue, then entry read);
  // the ROB asserts that no buffer is read and written in one cycle. Only a final pair of cells
  // is counted as one issue, so other pairs overstate the reads left and only delay the release.
  localparam int PASS_AFTER_FREE = 2;

  logic last_two_pair;

  assign last_two_pair = next_ready && (cells_left == 7'd2) && pair_ok;
  assign reads_left = {cells_left - 7'(last_two_pair), 2'b00} + (in_cell ? 9'd4 - 9'(group) : 9'd0);
  assign release_now = read_active && !released && (reads_left <= 9'(8 + PASS_AFTER_FREE)) && (8'(reserved) + 8'(cells_left) <= 8'(FIFO_DEPTH)) && (in_cell || read_done || (next_ready && credit_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= 1'b0;
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      remaining <= '0;
      cells_left <= 7'd0;
      in_cell <= 1'b0;
      current_cell <= 6'd0;
      paired_cell <= 6'd0;
      paired <= 1'b0;
      paired_slot <= 1'b0;
      group <= 2'd0;
      next_cell <= 6'd0;
      second_cell <= 6'd0;
      next_ready <= 1'b0;
      released <= 1'b0;
      release_valid <= 1'b0;
      release_buf <= 1'b0;
    end else begin
      release_valid <= release_now;
      release_buf <= read_buffer;
      next_cell <= lowest_cell;
      second_cell <= following_cell;
      next_ready <= 1'b1;
      if (start_valid) begin
        start_pointer <= !start_pointer;
        read_active <= 1'b1;
        read_buffer <= start_pointer;
        remaining <= start_occupied;
        cells_left <= occupied_cells[start_pointer];
        in_cell <= 1'b0;
        group <= 2'd0;
        released <= 1'b0;
      end else begin
        if (release_now) begin
          released <= 1'b1;
        end
        if (read_active && read_done && (released || release_now)) begin
          read_active <= 1'b0;
        end
        if (issue_first) begin
          remaining[next_cell] <= 1'b0;
          if (issue_pair) begin
            remaining[second_cell] <= 1'b0;
          end
          cells_left <= cells_left - (issue_pair ? 7'd2 : 7'd1);
          current_cell <= next_cell;
          paired_cell <= second_cell;
          paired <= issue_pair;
          paired_slot <= second_slots[1];
          in_cell <= 1'b1;
          group <= 2'd1;
          next_ready <= 1'b0;
        end
        if (issue_next) begin
          group <= group + 2'd1;
          if (group == 2'd3) begin
            in_cell <= 1'b0;
          end
        end
      end
    end
  end

  // Beats reserved in the pipeline and the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue_pair ? COUNT_W'(2) : COUNT_W'(issue_first)) - COUNT_W'(pop);
    end
  end

  // READ PIPELINE TAGS
  // Stage 0 is the read request, stage 1 the macro output, stage 7 the beat assembly
  logic [STAGES-1:0]      tag_valid;
  logic [STAGES-1:0][1:0] tag_group;
  logic [STAGES-1:0]      tag_paired;
  logic [2:0][1:0]        tag_slots;
  logic [1:0]             tag_paired_slot;
  logic                   issue_paired;
  logic [1:0]             issue_slots;
  logic [1:0]             issue_group;
  logic [5:0]             issue_cell;
  logic [5:0]             issue_other_cell;
  logic                   issue_other_slot;

  assign issue_paired = in_cell ? paired : issue_pair;
  assign issue_cell = in_cell ? current_cell : next_cell;
  assign issue_other_cell = in_cell ? paired_cell : second_cell;
  assign issue_other_slot = in_cell ? paired_slot : second_slots[1];
  assign issue_slots = copy_valid[read_buffer][issue_cell];
  assign issue_group = in_cell ? group : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-2:0], issue_first || issue_next};
    end
  end

  always_ff @(posedge clk) begin
    tag_group <= {tag_group[STAGES-2:0], issue_group};
    tag_paired <= {tag_paired[STAGES-2:0], issue_paired};
    tag_slots <= {tag_slots[1:0], issue_slots};
    tag_paired_slot <= {tag_paired_slot[0], issue_other_slot};
    read_buf <= read_buffer;
    for (int s = 0; s < 2; s++) begin
      read_addr[s] <= {(issue_paired && (issue_other_slot == 1'(s))) ? issue_other_cell : issue_cell, issue_group};
    end
  end

  assign read_valid = tag_valid[0];

  // DATA PIPELINE, PATH 0 FOR THE CELL AND PATH 1 FOR ITS PAIRED CELL
  logic pipe_clk;

  bgu_icg u_pipe_icg (
    .clk         (clk),
    .enable      (|tag_valid[6:1]),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  logic [1:0][1:0][7:0][15:0] masked;
  logic [1:0][7:0][16:0]      slot_sum;
  logic [1:0][7:0]            scale;
  logic [1:0][7:0][20:0]      partial_low;
  logic [1:0][7:0][20:0]      partial_high;
  logic [1:0][7:0][24:0]      product;
  logic [1:0][7:0][7:0]       quotient_low;
  logic [1:0][7:0]            over;
  logic [1:0][7:0]            under;
  logic [1:0][7:0]            round_up;
  logic [1:0][7:0][7:0]       result;

  // Path 1 carries one slot, so its second input is zero
  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 2; s++) begin
        masked[0][s][k] <= tag_slots[1][s] ? read_data[s][16*k +: 16] : 16'd0;
      end
      masked[1][0][k] <= read_data[tag_paired_slot[1]][16*k +: 16];
      masked[1][1][k] <= 16'd0;
    end
  end

  // Only occupied cells are read, so a cell with one slot uses SCALE_ONE
  always_ff @(posedge pipe_clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int k = 0; k < 8; k++) begin
        slot_sum[path][k] <= 17'($signed(masked[path][0][k])) + 17'($signed(masked[path][1][k]));
      end
    end
    scale[0] <= (tag_slots[2] == 2'b11) ? scale_two : scale_one;
    scale[1] <= scale_one;
  end

  // Scale multiply split by weight nibble, then added in the next stage
  always_ff @(posedge pipe_clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int k = 0; k < 8; k++) begin
        partial_low[path][k] <= 21'($signed(slot_sum[path][k]) * $signed({1'b0, scale[path][3:0]}));
        partial_high[path][k] <= 21'($signed(slot_sum[path][k]) * $signed({1'b0, scale[path][7:4]}));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int k = 0; k < 8; k++) begin
        product[path][k] <= 25'({{4{partial_high[path][k][20]}}, partial_high[path][k]} <<< 4) + {{4{partial_low[path][k][20]}}, partial_low[path][k]};
      end
    end
  end

  // Round half to even and shift, with the saturation bounds taken from the quotient. A 25-bit
  // product shifted by 26 or more gives the same quotient and rounding, so the shift is limited.
  logic [4:0] shift_limited;

  assign shift_limited = (shift > 5'd26) ? 5'd26 : shift;

  always_ff @(posedge pipe_clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int k = 0; k < 8; k++) begin
        logic signed [25:0] wide;
        logic signed [25:0] quotient;
        logic [25:0]        below_mask;
        logic               half_bit;
        logic               sticky;
        wide = 26'($signed(product[path][k]));
        quotient = wide >>> shift_limited;
        below_mask = (26'd1 << shift_limited) - 26'd1;
        half_bit = (shift_limited != 5'd0) && wide[shift_limited - 5'd1];
        sticky = |(wide & (below_mask >> 1));
        round_up[path][k] <= half_bit && (sticky || quotient[0]);
        over[path][k] <= !quotient[25] && (quotient[24:7] != 18'd0);
        under[path][k] <= quotient[25] && (quotient[24:7] != {18{1'b1}});
        quotient_low[path][k] <= quotient[7:0];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int k = 0; k < 8; k++) begin
        if (under[path][k]) begin
          result[path][k] <= 8'h80;
        end else if (over[path][k] || ((quotient_low[path][k] == 8'h7f) && round_up[path][k])) begin
          result[path][k] <= 8'h7f;
        end else begin
          result[path][k] <= quotient_low[path][k] + 8'(round_up[path][k]);
        end
      end
    end
  end

  // BEAT ASSEMBLY AND FIFO
  // A paired cell keeps its whole beat in path 1 and enters the FIFO one cycle after the first
  // cell, so every entry has a single write source
  logic [6:0][63:0]                assembly;        // path 0 groups 0 to 2, path 1 groups 0 to 3
  logic [255:0]                    first_beat;
  logic                            push;
  logic                            push_paired;
  logic                            push_second;
  logic [FIFO_DEPTH-1:0][255:0]    fifo_data;
  logic [POINTER_W-1:0]            fifo_head;
  logic [POINTER_W-1:0]            fifo_tail;
  logic [COUNT_W-1:0]              fifo_count;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  assign push = tag_valid[7] && (tag_group[7] == 2'd3);
  assign push_paired = push && tag_paired[7];
  assign push_any = push || push_second;

  // Groups 0 to 2 of path 0, and all four of path 1, each behind its own clock gate
  for (genvar g = 0; g < 7; g++) begin : g_assembly
    localparam int PATH = (g < 3) ? 0 : 1;
    localparam int GROUP = (g < 3) ? g : g - 3;

    logic        group_clk;
    logic [63:0] held;

    bgu_icg u_icg (
      .clk         (clk),
      .enable      (tag_valid[7] && (tag_group[7] == 2'(GROUP)) && ((PATH == 0) || tag_paired[7])),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      held <= result[PATH];
    end

    assign assembly[g] = held;
  end

  assign first_beat = {result[0], assembly[2], assembly[1], assembly[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_second <= 1'b0;
    end else begin
      push_second <= push_paired;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         entry_clk;
    logic [255:0] entry;

    bgu_icg u_icg (
      .clk         (clk),
      .enable      (push_any && (fifo_tail == POINTER_W'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_second ? assembly[6:3] : first_beat;
    end

    assign fifo_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (push_any) begin
        fifo_tail <= advance(fifo_tail);
      end
      if (pop) begin
        fifo_head <= advance(fifo_head);
      end
      fifo_count <= fifo_count + COUNT_W'(push_any) - COUNT_W'(pop);
    end
  end

  // OUTPUT BEAT
  logic       out_buffer;
  logic [5:0] out_cell;
  logic       out_active;
  logic       out_occupied;
  logic       load_ok;
  logic       beat_load;
  logic       beat_clk;

  assign out_active = output_pending[out_buffer];
  assign out_occupied = |copy_valid[out_buffer][out_cell];
  assign load_ok = !bev_valid || bev_ready;
  assign beat_load = load_ok && out_active && (!out_occupied || (fifo_count != '0));
  assign pop = beat_load && out_occupied;

  bgu_icg u_beat_icg (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bev_data <= out_occupied ? fifo_data[fifo_head] : 256'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bev_valid <= 1'b0;
      bev_last <= 1'b0;
      out_buffer <= 1'b0;
      out_cell <= 6'd0;
      output_pending <= 2'b00;
      chunk_sent <= 1'b0;
    end else begin
      chunk_sent <= bev_valid && bev_ready && bev_last;
      if (beat_load) begin
        bev_valid <= 1'b1;
        bev_last <= (out_cell == 6'd63);
        out_cell <= out_cell + 6'd1;
        if (out_cell == 6'd63) begin
          output_pending[out_buffer] <= 1'b0;
          out_buffer <= !out_buffer;
        end
      end else if (bev_ready) begin
        bev_valid <= 1'b0;
      end
      if (start_valid) begin
        output_pending[start_pointer] <= 1'b1;
      end
    end
  end

  assign writeback_idle = !read_active && !(|tag_valid) && !push_second && (fifo_count == '0) && !bev_valid && (output_pending == 2'b00);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_any && !pop && (fifo_count == COUNT_W'(FIFO_DEPTH)))) else $error("writeback FIFO overflow");
      assert (!(push && push_second)) else $error("writeback pushes two beats in one cycle");
      assert (reserved <= COUNT_W'(FIFO_DEPTH)) else $error("writeback reserved more beats than the FIFO holds");
    end
  end

endmodule
