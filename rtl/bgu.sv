// Deva-BGU top level: entry sorter, tile fetch, gather lanes, reorder buffer, writeback and registers.
module bgu
  import bgu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Entry stream
  input  logic         entry_tvalid,
  output logic         entry_tready,
  input  logic [63:0]  entry_tdata,
  input  logic         entry_tlast,

  // Feature read
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // Output stream
  output logic         bev_valid,
  input  logic         bev_ready,
  output logic [255:0] bev_data,
  output logic         bev_last,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic core_pin_rst_n;
  logic handshake_rst_n;
  logic core_rst_n;

  bgu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  bgu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // The core reset as the register front end sees it, for CORE_RESET
  bgu_reset_sync u_core_pin_sync (
    .clk       (reg_clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_pin_rst_n)
  );

  // Both resets low together, as at power-on, clear the reset handshake without a clk edge
  bgu_reset_sync u_handshake_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n || reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (handshake_rst_n)
  );

  // Scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 4'd0;

  // REGISTERS
  logic [28:0] base [0:7];
  logic [28:0] pitch [0:7];
  logic [7:0]  scale_one;
  logic [7:0]  scale_two;
  logic [4:0]  shift;
  logic        running_next;
  logic        entry_accepted;
  logic        entry_illegal;
  logic        entry_spill;
  logic        read_error;
  logic        duplicate;
  logic        chunk_sent;
  logic        mid_chunk;
  logic        sorter_idle;
  logic        fetch_idle;
  logic        gather_idle;
  logic        rob_idle;
  logic        writeback_idle;

  bgu_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_pin_rst_n (core_pin_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_sync_n),
    .handshake_rst_n (handshake_rst_n),
    .test_enable    (scan_enable),
    .core_rst_n     (core_rst_n),
    .base           (base),
    .pitch          (pitch),
    .scale_one      (scale_one),
    .scale_two      (scale_two),
    .shift          (shift),
    .running_next   (running_next),
    .entry_accepted (entry_accepted),
    .entry_illegal  (entry_illegal),
    .entry_spill    (entry_spill),
    .read_error     (read_error),
    .duplicate      (duplicate),
    .chunk_sent     (chunk_sent),
    .mid_chunk      (mid_chunk),
    .sorter_idle    (sorter_idle),
    .fetch_idle     (fetch_idle),
    .gather_idle    (gather_idle),
    .rob_idle       (rob_idle),
    .writeback_idle (writeback_idle)
  );

  // SORTER
  logic            sorter_tready;
  logic [1:0]      sealed;
  logic [1:0][4:0] bucket_count;
  logic [1:0][7:0] spill_count;
  logic [1:0][6:0] spill_head;
  logic [1:0][6:0] first_head;
  logic [1:0][7:0] first_count;
  logic            chunk_release_valid;
  logic            chunk_release_buf;
  logic            list_buf;
  logic [3:0]      list_bucket;
  logic [6:0]      list_head;
  logic [7:0]      list_count;
  logic            link_buf;
  logic [6:0]      link_entry;
  logic [6:0]      link_next;
  logic            entry_read;
  logic            entry_read_buf;
  logic [6:0]      entry_read_index;
  logic [63:0]     entry_read_data;
  logic            tag_buf;
  logic [3:0]      tag_bucket;
  logic [14:0]     tag;

  bgu_sorter u_sorter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .entry_tvalid     (entry_tvalid),
    .entry_tready     (sorter_tready),
    .entry_tdata      (entry_tdata),
    .entry_tlast      (entry_tlast),
    .running_next     (running_next),
    .entry_accepted   (entry_accepted),
    .entry_illegal    (entry_illegal),
    .entry_spill      (entry_spill),
    .mid_chunk        (mid_chunk),
    .sorter_idle      (sorter_idle),
    .sealed           (sealed),
    .bucket_count     (bucket_count),
    .spill_count      (spill_count),
    .spill_head       (spill_head),
    .first_head       (first_head),
    .first_count      (first_count),
    .release_valid    (chunk_release_valid),
    .release_buf      (chunk_release_buf),
    .list_buf         (list_buf),
    .list_bucket      (list_bucket),
    .list_head        (list_head),
    .list_count       (list_count),
    .link_buf         (link_buf),
    .link_entry       (link_entry),
    .link_next        (link_next),
    .entry_read       (entry_read),
    .entry_read_buf   (entry_read_buf),
    .entry_read_index (entry_read_index),
    .entry_read_data  (entry_read_data),
    .tag_buf          (tag_buf),
    .tag_bucket       (tag_bucket),
    .tag              (tag)
  );

  // FETCH
  logic                fetch_arvalid;
  logic                fetch_rready;
  logic [1:0][3:0]     group_ready;
  logic [1:0]          fetch_passed;
  logic                group_done;
  logic                group_done_slot;
  logic [1:0]          group_done_group;
  logic                spill_fetch;
  logic [14:0]         spill_tag;
  logic                bank_we;
  logic [6:0]          bank_waddr;
  logic [3:0][63:0]    bank_wdata;

  bgu_fetch u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .base             (base),
    .pitch            (pitch),
    .sealed           (sealed),
    .bucket_count     (bucket_count),
    .spill_count      (spill_count),
    .tag_buf          (tag_buf),
    .tag_bucket       (tag_bucket),
    .tag              (tag),
    .group_ready      (group_ready),
    .fetch_passed     (fetch_passed),
    .group_done       (group_done),
    .group_done_slot  (group_done_slot),
    .group_done_group (group_done_group),
    .spill_fetch      (spill_fetch),
    .spill_tag        (spill_tag),
    .mem_arvalid      (fetch_arvalid),
    .mem_arready      (mem_arready),
    .mem_araddr       (mem_araddr),
    .mem_arlen        (mem_arlen),
    .mem_arsize       (mem_arsize),
    .mem_arburst      (mem_arburst),
    .mem_rvalid       (mem_rvalid),
    .mem_rready       (fetch_rready),
    .mem_rdata        (mem_rdata),
    .mem_rresp        (mem_rresp),
    .mem_rlast        (mem_rlast),
    .bank_we          (bank_we),
    .bank_waddr       (bank_waddr),
    .bank_wdata       (bank_wdata),
    .read_error       (read_error),
    .fetch_idle       (fetch_idle)
  );

  // GATHER ISSUE
  logic [1:0]      rob_free;
  logic [1:0][6:0] rob_free_below;
  logic            pass_valid;
  logic [3:0][6:0] bank_raddr;
  logic [3:0][7:0] pass_weight;
  logic            pass_buf;
  logic [5:0]      pass_cell;
  logic            pass_slot;
  logic [1:0]      pass_cg;
  logic            pass_half;
  logic            pass_start;
  logic            pass_end;

  bgu_gather u_gather (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sealed           (sealed),
    .bucket_count     (bucket_count),
    .spill_count      (spill_count),
    .spill_head       (spill_head),
    .first_head       (first_head),
    .first_count      (first_count),
    .release_valid    (chunk_release_valid),
    .release_buf      (chunk_release_buf),
    .list_buf         (list_buf),
    .list_bucket      (list_bucket),
    .list_head        (list_head),
    .list_count       (list_count),
    .link_buf         (link_buf),
    .link_entry       (link_entry),
    .link_next        (link_next),
    .entry_read       (entry_read),
    .entry_read_buf   (entry_read_buf),
    .entry_read_index (entry_read_index),
    .entry_read_data  (entry_read_data),
    .group_ready      (group_ready),
    .fetch_passed     (fetch_passed),
    .group_done       (group_done),
    .group_done_slot  (group_done_slot),
    .group_done_group (group_done_group),
    .spill_fetch      (spill_fetch),
    .spill_tag        (spill_tag),
    .rob_free         (rob_free),
    .rob_free_below   (rob_free_below),
    .pass_valid       (pass_valid),
    .bank_raddr       (bank_raddr),
    .pass_weight      (pass_weight),
    .pass_buf         (pass_buf),
    .pass_cell        (pass_cell),
    .pass_slot        (pass_slot),
    .pass_cg          (pass_cg),
    .pass_half        (pass_half),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .gather_idle      (gather_idle)
  );

  // TILE BANKS
  logic [3:0][63:0] bank_rdata;

  for (genvar p = 0; p < 4; p++) begin : g_bank
    bgu_sram_bank u_bank (
      .clk          (clk),
      .read_enable  (pass_valid),
      .read_addr    (bank_raddr[p]),
      .read_data    (bank_rdata[p]),
      .write_enable (bank_we),
      .write_addr   (bank_waddr),
      .write_data   (bank_wdata[p])
    );
  end

  // Weights wait a cycle for the bank read, then fan out to every lane with the read data
  logic [3:0][7:0] read_weight;

  always_ff @(posedge clk) begin
    read_weight <= pass_weight;
  end

  // GATHER LANES
  logic                   lane_enable;
  logic                   read_half;
  logic [LANES-1:0][15:0] lane_value;

  for (genvar c = 0; c < LANES; c++) begin : g_lane
    logic [3:0][PASSES_PER_GROUP-1:0][7:0] bank_bytes;

    for (genvar p = 0; p < 4; p++) begin : g_tap
      for (genvar h = 0; h < PASSES_PER_GROUP; h++) begin : g_half
        assign bank_bytes[p][h] = bank_rdata[p][8*(h*LANES + c) +: 8];
      end
    end

    bgu_lane u_lane (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_enable),
      .bank_bytes  (bank_bytes),
      .read_half   (read_half),
      .read_weight (read_weight),
      .lane_value  (lane_value[c])
    );
  end

  // REORDER BUFFER
  logic [1:0]                 buffer_full;
  logic [1:0][CELLS-1:0][1:0] slot_valid;
  logic [1:0][6:0]            occupied_cells;
  logic [1:0]                 rob_write_next;
  logic                       start_valid;
  logic                       start_buf;
  logic                       rob_read_valid;
  logic                       rob_read_buf;
  logic [1:0][7:0]            rob_read_addr;
  logic [1:0][127:0]          rob_read_data;

  bgu_rob u_rob (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
    .pass_valid     (pass_valid),
    .pass_buf       (pass_buf),
    .pass_cell      (pass_cell),
    .pass_slot      (pass_slot),
    .pass_cg        (pass_cg),
    .pass_half      (pass_half),
    .pass_start     (pass_start),
    .pass_end       (pass_end),
    .rob_free       (rob_free),
    .lane_enable    (lane_enable),
    .read_half      (read_half),
    .lane_value     (lane_value),
    .buffer_full    (buffer_full),
    .slot_valid     (slot_valid),
    .occupied_cells (occupied_cells),
    .write_next     (rob_write_next),
    .start_valid    (start_valid),
    .start_buf      (start_buf),
    .read_valid     (rob_read_valid),
    .read_buf       (rob_read_buf),
    .read_addr      (rob_read_addr),
    .read_data      (rob_read_data),
    .duplicate      (duplicate),
    .rob_idle       (rob_idle)
  );

  // WRITEBACK
  logic writeback_valid;

  bgu_writeback u_writeback (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
    .scale_one      (scale_one),
    .scale_two      (scale_two),
    .shift          (shift),
    .buffer_full    (buffer_full),
    .slot_valid     (slot_valid),
    .occupied_cells (occupied_cells),
    .write_next     (rob_write_next),
    .start_valid    (start_valid),
    .start_buf      (start_buf),
    .free_below     (rob_free_below),
    .read_valid     (rob_read_valid),
    .read_buf       (rob_read_buf),
    .read_addr      (rob_read_addr),
    .read_data      (rob_read_data),
    .bev_valid      (writeback_valid),
    .bev_ready      (bev_ready),
    .bev_data       (bev_data),
    .bev_last       (bev_last),
    .chunk_sent     (chunk_sent),
    .writeback_idle (writeback_idle)
  );

  // PORT HANDSHAKES IN RESET
  // The synchronized reset asserts without a clock edge, so these fall with the pin
  assign entry_tready = sorter_tready && core_rst_n;
  assign mem_arvalid = fetch_arvalid && core_rst_n;
  assign mem_rready = fetch_rready && core_rst_n;
  assign bev_valid = writeback_valid && core_rst_n;

endmodule
