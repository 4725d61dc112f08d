// Entry ingest, bucket sort and the two ping-pong chunk buffers.
module bgu_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  // ENTRY STREAM
  input  logic             entry_tvalid,
  output logic             entry_tready,
  input  logic [63:0]      entry_tdata,
  input  logic             entry_tlast,

  // REGISTERS
  input  logic             running_next,    // RUNNING after this edge
  output logic             entry_accepted,
  output logic             entry_illegal,
  output logic             entry_spill,
  output logic             mid_chunk,
  output logic             sorter_idle,

  // SEALED CHUNKS
  output logic [1:0]       sealed,          // chunk buffer holds a complete chunk
  output logic [1:0][4:0]  bucket_count,    // open buckets, 0 to 16
  output logic [1:0][7:0]  spill_count,
  output logic [1:0][6:0]  spill_head,
  output logic [1:0][6:0]  first_head,      // bucket 0 of each buffer
  output logic [1:0][7:0]  first_count,
  input  logic             release_valid,   // gather is done with release_buf
  input  logic             release_buf,

  // LIST READ PORT
  input  logic             list_buf,
  input  logic [3:0]       list_bucket,
  output logic [6:0]       list_head,
  output logic [7:0]       list_count,

  // LINK READ PORT
  input  logic             link_buf,
  input  logic [6:0]       link_entry,
  output logic [6:0]       link_next,

  // ENTRY READ PORT
  input  logic             entry_read,      // data on entry_read_data in the next cycle
  input  logic             entry_read_buf,
  input  logic [6:0]       entry_read_index,
  output logic [63:0]      entry_read_data,

  // TAG READ PORT
  input  logic             tag_buf,
  input  logic [3:0]       tag_bucket,
  output logic [14:0]      tag              // {camera, tile_y, tile_x}
);
  import bgu_pkg::*;

  // INGEST
  logic        ready_q;
  logic        taken;
  logic        in_chunk;
  logic        fill_buf;
  logic [1:0]  in_use;
  logic [7:0]  arrival;
  logic        chunk_next;
  logic        buf_next;

  assign taken = entry_tvalid & ready_q;
  assign chunk_next = taken ? ~entry_tlast : in_chunk;
  assign buf_next = (taken & entry_tlast) ? ~fill_buf : fill_buf;

  // The first entry of a chunk is refused unless the block is running after this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_chunk <= 1'b0;
      fill_buf <= 1'b0;
      arrival <= '0;
    end else begin
      ready_q <= chunk_next | (running_next & ~in_use[buf_next]);
      in_chunk <= chunk_next;
      fill_buf <= buf_next;
      if (taken & entry_tlast) begin
        arrival <= '0;
      end else if (taken & ~arrival[7]) begin
        arrival <= arrival + 8'd1;
      end
    end
  end

  assign entry_tready = ready_q;
  assign mid_chunk = in_chunk;

  // ENTRY REGISTER
  logic        r0_valid;
  logic        r0_last;
  logic        r0_buf;
  logic        r0_overflow;
  logic [6:0]  r0_index;
  logic [63:0] r0_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= taken;
    end
  end

  // Loaded in every cycle and used only under r0_valid, so entry_tvalid drives no enables.
  always_ff @(posedge clk) begin
    r0_data <= entry_tdata;
    r0_last <= entry_tlast;
    r0_buf <= fill_buf;
    r0_index <= arrival[6:0];
    r0_overflow <= arrival[7];
  end

  // TAG MATCH
  logic [1:0][15:0][14:0] tags;
  logic [1:0][4:0]        open_count;
  logic [14:0]            r0_tag;
  logic                   r0_legal;
  logic [4:0]             r0_open;
  logic [15:0]            match;
  logic                   hit;
  logic                   allocate;
  logic                   to_spill;
  logic [15:0]            free_onehot;

  assign r0_tag = r0_data[CAMERA_LSB+2:TILE_X_LSB];
  assign r0_legal = r0_valid & ~r0_overflow & (r0_data[OX_LSB+:3] != 3'd7) & (r0_data[OY_LSB+:3] != 3'd7) & (r0_data[63:RESERVED_LSB] == '0);
  assign r0_open = open_count[r0_buf];

  always_comb begin
    for (int i = 0; i < BUCKETS; i++) begin
      match[i] = (5'(i) < r0_open) & (tags[r0_buf][i] == r0_tag);
      free_onehot[i] = (r0_open[3:0] == 4'(i));
    end
  end

  assign hit = |match;
  assign allocate = r0_legal & ~hit & ~r0_open[4];
  assign to_spill = r0_legal & ~hit & r0_open[4];

  // The tag goes into the next free bucket whether or not it hits, which keeps the match
  // result off the write enables. A bucket that is not open is never compared.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BUCKETS; i++) begin
        if (r0_legal & ~r0_open[4] & free_onehot[i] & (r0_buf == 1'(b))) begin
          tags[b][i] <= r0_tag;
        end
      end
    end
  end

  // LIST REGISTER
  logic        r1_valid;
  logic        r1_end;
  logic        r1_spill;
  logic        r1_new;
  logic        r1_buf;
  logic [6:0]  r1_index;
  logic [15:0] r1_match;
  logic [15:0] r1_free;
  logic [15:0] r1_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_end <= 1'b0;
      entry_accepted <= 1'b0;
      entry_illegal <= 1'b0;
      entry_spill <= 1'b0;
    end else begin
      r1_valid <= r0_legal;
      r1_end <= r0_valid & r0_last;
      entry_accepted <= r0_legal;
      entry_illegal <= r0_valid & ~r0_legal;
      entry_spill <= to_spill;
    end
  end

  always_ff @(posedge clk) begin
    r1_spill <= to_spill;
    r1_new <= allocate;
    r1_buf <= r0_buf;
    r1_index <= r0_index;
    r1_match <= match;
    r1_free <= free_onehot;
  end

  assign r1_onehot = r1_new ? r1_free : r1_match;

  // LIST UPDATE
  logic [1:0][15:0][6:0] heads;
  logic [1:0][15:0][7:0] counts;
  logic [15:0][6:0]      tails;
  logic [6:0]            spill_tail;
  logic [1:0][7:0]       spill_total;
  logic [1:0][6:0]       spill_first;
  logic [1:0]            sealed_q;
  logic                  list_append;
  logic                  spill_append;
  logic [6:0]            link_addr;
  logic [1:0]            link_write;

  // An append follows the tail of the bucket it hit, or the spill tail. A new bucket hits
  // nothing and writes no link, so the match vector alone selects the tail.
  always_comb begin
    link_addr = spill_tail & {7{r1_spill}};
    for (int i = 0; i < BUCKETS; i++) begin
      link_addr = link_addr | (tails[i] & {7{r1_match[i]}});
    end
  end

  assign list_append = r1_valid & ~r1_spill & ~r1_new;
  assign spill_append = r1_valid & r1_spill & (spill_total[r1_buf] != '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUCKETS; i++) begin
      if (r1_valid & ~r1_spill & r1_onehot[i]) begin
        tails[i] <= r1_index;
      end
      if (r1_valid & ~r1_spill & r1_new & r1_onehot[i]) begin
        heads[r1_buf][i] <= r1_index;
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BUCKETS; i++) begin
        if (r1_valid & ~r1_spill & r1_new & r1_free[i] & (r1_buf == 1'(b))) begin
          counts[b][i] <= 8'd1;
        end else if (r1_valid & ~r1_spill & ~r1_new & r1_match[i] & (r1_buf == 1'(b))) begin
          counts[b][i] <= counts[b][i] + 8'd1;
        end
      end
    end
    if (r1_valid & r1_spill) begin
      spill_tail <= r1_index;
    end
    if (r1_valid & r1_spill & ~spill_append) begin
      spill_first[r1_buf] <= r1_index;
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      sealed_q <= '0;
      open_count <= '0;
      spill_total <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_valid & (release_buf == 1'(b))) begin
          in_use[b] <= 1'b0;
          sealed_q[b] <= 1'b0;
          open_count[b] <= '0;
          spill_total[b] <= '0;
        end
        if (taken & ~in_chunk & (fill_buf == 1'(b))) begin
          in_use[b] <= 1'b1;
        end
        if (r1_end & (r1_buf == 1'(b))) begin
          sealed_q[b] <= 1'b1;
        end
        if (allocate & (r0_buf == 1'(b))) begin
          open_count[b] <= open_count[b] + 5'd1;
        end
        if (r1_valid & r1_spill & (r1_buf == 1'(b))) begin
          spill_total[b] <= spill_total[b] + 8'd1;
        end
      end
    end
  end

  // LINKS
  // Each buffer's links sit behind their own clock gate, opened only for an append.
  logic [1:0][6:0] link_read;

  for (genvar b = 0; b < 2; b++) begin : g_links
    logic             link_clk;
    logic [127:0][6:0] links;

    assign link_write[b] = (list_append | spill_append) & (r1_buf == 1'(b));

    bgu_icg u_icg (
      .clk         (clk),
      .enable      (link_write[b]),
      .test_enable (scan_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      for (int e = 0; e < CHUNK_ENTRIES; e++) begin
        if (link_addr == 7'(e)) begin
          links[e] <= r1_index;
        end
      end
    end

    assign link_read[b] = links[link_entry];
  end

  // CHUNK BUFFERS
  logic [1:0][63:0] buffer_rdata;
  logic             read_buf_q;

  for (genvar b = 0; b < 2; b++) begin : g_buffers
    logic write;
    logic read;

    assign write = r0_legal & (r0_buf == 1'(b));
    assign read = entry_read & (entry_read_buf == 1'(b));

    bgu_sram_chunk u_sram (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? r0_index : entry_read_index),
      .wdata (r0_data),
      .rdata (buffer_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    read_buf_q <= entry_read_buf;
  end

  assign entry_read_data = buffer_rdata[read_buf_q];

  // READ PORTS
  assign sealed = sealed_q;
  assign bucket_count = open_count;
  assign spill_count = spill_total;
  assign spill_head = spill_first;
  assign link_next = link_read[link_buf];
  assign list_head = heads[list_buf][list_bucket];
  assign list_count = counts[list_buf][list_bucket];
  assign tag = tags[tag_buf][tag_bucket];

  for (genvar b = 0; b < 2; b++) begin : g_first
    assign first_head[b] = heads[b][0];
    assign first_count[b] = counts[b][0];
  end

  assign sorter_idle = ~in_chunk & ~|in_use & ~r0_valid & ~r1_valid;

endmodule
