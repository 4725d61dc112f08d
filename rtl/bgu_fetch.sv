// Tile fetch over the AXI4 read port into the four pixel banks.
module bgu_fetch (
  input  logic                 clk,
  input  logic                 rst_n,

  // CONFIGURATION
  input  logic [28:0]          base [0:7],
  input  logic [28:0]          pitch [0:7],

  // SEALED CHUNKS
  input  logic [1:0]           sealed,
  input  logic [1:0][4:0]      bucket_count,
  input  logic [1:0][7:0]      spill_count,
  output logic                 tag_buf,
  output logic [3:0]           tag_bucket,
  input  logic [14:0]          tag,

  // GATHER
  output logic [1:0][3:0]      group_ready,
  output logic [1:0]           fetch_passed,
  input  logic                 group_done,
  input  logic                 group_done_slot,
  input  logic [1:0]           group_done_group,
  input  logic                 spill_fetch,
  input  logic [14:0]          spill_tag,

  // READ PORT
  output logic                 mem_arvalid,
  input  logic                 mem_arready,
  output logic [39:0]          mem_araddr,
  output logic [7:0]           mem_arlen,
  output logic [2:0]           mem_arsize,
  output logic [1:0]           mem_arburst,
  input  logic                 mem_rvalid,
  output logic                 mem_rready,
  input  logic [255:0]         mem_rdata,
  input  logic [1:0]           mem_rresp,
  input  logic                 mem_rlast,

  // BANK WRITE
  output logic                 bank_we,
  output logic [6:0]           bank_waddr,       // {tile slot, beat}
  output logic [3:0][63:0]     bank_wdata,

  output logic                 read_error,
  output logic                 fetch_idle
);
  import bgu_pkg::*;

  typedef enum logic [1:0] {
    SEEK,
    BUCKET,
    SPILL
  } cursor_t;

  // TILE CURSOR
  cursor_t     cursor;
  logic        cursor_buf;
  logic [3:0]  cursor_bucket;
  logic [7:0]  cursor_spill;
  logic [1:0]  passed;
  logic        spill_pending;
  logic [14:0] spill_pending_tag;
  logic        address_busy;
  logic        address_start;
  logic        cursor_chunk_open;
  logic        cursor_bucket_final;

  assign tag_buf = cursor_buf;
  assign tag_bucket = cursor_bucket;
  assign cursor_chunk_open = sealed[cursor_buf] & ~passed[cursor_buf];
  assign cursor_bucket_final = ({1'b0, cursor_bucket} + 5'd1 == bucket_count[cursor_buf]);
  assign address_start = ~address_busy & ((cursor == BUCKET) | ((cursor == SPILL) & spill_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= SEEK;
      cursor_buf <= 1'b0;
      cursor_bucket <= '0;
      passed <= '0;
      spill_pending <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!sealed[b]) begin
          passed[b] <= 1'b0;
        end
      end

      if (spill_fetch) begin
        spill_pending <= 1'b1;
      end

      case (cursor)
        SEEK: begin
          if (cursor_chunk_open) begin
            if (bucket_count[cursor_buf] == '0) begin
              passed[cursor_buf] <= 1'b1;
              cursor_buf <= ~cursor_buf;
            end else begin
              cursor <= BUCKET;
              cursor_bucket <= '0;
            end
          end
        end

        BUCKET: begin
          if (address_start) begin
            cursor_bucket <= cursor_bucket + 4'd1;
            if (cursor_bucket_final) begin
              if (spill_count[cursor_buf] != '0) begin
                cursor <= SPILL;
              end else begin
                cursor <= SEEK;
                passed[cursor_buf] <= 1'b1;
                cursor_buf <= ~cursor_buf;
              end
            end
          end
        end

        default: begin
          if (address_start) begin
            spill_pending <= 1'b0;
            if (cursor_spill == 8'd1) begin
              cursor <= SEEK;
              passed[cursor_buf] <= 1'b1;
              cursor_buf <= ~cursor_buf;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (spill_fetch) begin
      spill_pending_tag <= spill_tag;
    end
    if ((cursor == BUCKET) & address_start & cursor_bucket_final) begin
      cursor_spill <= spill_count[cursor_buf];
    end else if ((cursor == SPILL) & address_start) begin
      cursor_spill <= cursor_spill - 8'd1;
    end
  end

  assign fetch_passed = passed;

  // TILE ADDRESS
  // (BASE + tile_y * PITCH + tile_x) in 2 KiB units, modulo 2^29. The eight addends are
  // reduced by carry-save adders over two stages, then added eight bits a cycle. Only one
  // address is in flight, so the adder stages share one set of operand registers.
  logic [7:1]  stage_valid;
  logic        request_valid;
  logic [14:0] start_tag;
  logic [14:0] tile_tag;
  logic [28:0] select_base;
  logic [28:0] select_pitch;
  logic [5:0]  select_x;
  logic [5:0]  select_y;

  assign start_tag = (cursor == SPILL) ? spill_pending_tag : tag;
  assign address_busy = (stage_valid != '0) | request_valid;

  always_ff @(posedge clk) begin
    if (address_start) begin
      tile_tag <= start_tag;
    end
    if (stage_valid[1]) begin
      select_base <= base[tile_tag[14:12]];
      select_pitch <= pitch[tile_tag[14:12]];
      select_y <= tile_tag[11:6];
      select_x <= tile_tag[5:0];
    end
  end

  function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [7:0][28:0] addend;
  logic [57:0]      level_1a;
  logic [57:0]      level_1b;
  logic [57:0]      level_2a;
  logic [57:0]      level_2b;
  logic [57:0]      level_3;
  logic [57:0]      level_4;
  logic [3:0][28:0] partial;
  logic [31:0]      add_a;
  logic [31:0]      add_b;
  logic [31:0]      add_sum;
  logic             add_carry;
  logic [8:0]       add_byte;
  logic [28:0]      request_tile;

  always_comb begin
    addend[0] = select_base;
    addend[1] = {23'd0, select_x};
    for (int i = 0; i < 6; i++) begin
      addend[i + 2] = (select_pitch << i) & {29{select_y[i]}};
    end
  end

  assign level_1a = compress(addend[0], addend[1], addend[2]);
  assign level_1b = compress(addend[3], addend[4], addend[5]);
  assign level_2a = compress(level_1a[28:0], level_1a[57:29], level_1b[28:0]);
  assign level_2b = compress(level_1b[57:29], addend[6], addend[7]);
  assign level_3 = compress(partial[0], partial[1], partial[2]);
  assign level_4 = compress(level_3[28:0], level_3[57:29], partial[3]);
  assign add_byte = {1'b0, add_a[7:0]} + {1'b0, add_b[7:0]} + {8'd0, add_carry};
  assign request_tile = add_sum[28:0];

  always_ff @(posedge clk) begin
    partial[0] <= level_2a[28:0];
    partial[1] <= level_2a[57:29];
    partial[2] <= level_2b[28:0];
    partial[3] <= level_2b[57:29];
    if (stage_valid[3]) begin
      add_a <= {3'd0, level_4[28:0]};
      add_b <= {3'd0, level_4[57:29]};
      add_carry <= 1'b0;
    end else if (stage_valid[7:4] != '0) begin
      add_a <= {8'd0, add_a[31:8]};
      add_b <= {8'd0, add_b[31:8]};
      add_carry <= add_byte[8];
      add_sum <= {add_byte[7:0], add_sum[31:8]};
    end
  end

  // READ ADDRESS CHANNEL
  logic       request_issue;
  logic       request_allowed;
  logic [1:0] outstanding;        // bursts requested and not yet complete
  logic       burst_done;

  // A tile starts once its group 0 is written, so two bursts outstanding already keep the
  // request for tile n+1 behind the start of tile n-1. A burst that completes in this cycle
  // makes room at once, so the next address goes out in the cycle after its last beat.
  assign request_allowed = request_valid & ~mem_arvalid;
  assign request_issue = request_allowed & ((outstanding <= 2'd1) | burst_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      request_valid <= 1'b0;
      mem_arvalid <= 1'b0;
      mem_araddr <= '0;
      outstanding <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], address_start};
      if (stage_valid[7]) begin
        request_valid <= 1'b1;
      end else if (request_issue) begin
        request_valid <= 1'b0;
      end
      if (request_issue) begin
        mem_arvalid <= 1'b1;
        mem_araddr <= {request_tile, 11'd0};
      end else if (mem_arready) begin
        mem_arvalid <= 1'b0;
      end
      outstanding <= outstanding + 2'(request_issue) - 2'(burst_done);
    end
  end

  assign mem_arlen = 8'd63;
  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'd1;

  // READ DATA CHANNEL
  logic             ready_q;
  logic             taken;
  logic [5:0]       beat;
  logic             fill_slot;
  logic [1:0][3:0]  free;
  logic [1:0][3:0]  written;
  logic [5:0]       beat_after;
  logic             slot_after;
  logic             ready_if_taken;
  logic             ready_if_idle;

  assign taken = mem_rvalid & ready_q;
  assign burst_done = taken & (beat == 6'd63);
  assign beat_after = beat + 6'd1;
  assign slot_after = (beat == 6'd63) ? ~fill_slot : fill_slot;

  // Decide next cycle's rready for both outcomes of this cycle's beat, then pick late.
  assign ready_if_taken = free[slot_after][beat_after[5:4]] & ((beat != 6'd63) | (outstanding == 2'd2) | request_allowed);
  assign ready_if_idle = free[fill_slot][beat[5:4]] & ((outstanding != '0) | (request_allowed & (outstanding <= 2'd1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat <= '0;
      fill_slot <= 1'b0;
      free <= '1;
      written <= '0;
      bank_we <= 1'b0;
      bank_waddr <= '0;
      read_error <= 1'b0;
    end else begin
      ready_q <= taken ? ready_if_taken : ready_if_idle;
      bank_we <= taken;
      read_error <= taken & ((mem_rresp != 2'd0) | (mem_rlast != (beat == 6'd63)));
      if (group_done) begin
        free[group_done_slot][group_done_group] <= 1'b1;
        written[group_done_slot][group_done_group] <= 1'b0;
      end
      if (taken) begin
        beat <= beat_after;
        fill_slot <= slot_after;
        bank_waddr <= {fill_slot, beat};
        if (beat[3:0] == 4'd15) begin
          free[fill_slot][beat[5:4]] <= 1'b0;
          written[fill_slot][beat[5:4]] <= 1'b1;
        end
      end
    end
  end

  // Loaded in every cycle and written to the banks only with bank_we, so mem_rvalid drives
  // no enables on the wide data path.
  always_ff @(posedge clk) begin
    bank_wdata <= mem_rdata;
  end

  assign mem_rready = ready_q;
  assign group_ready = written;

  assign fetch_idle = (cursor == SEEK) & ~address_busy & ~mem_arvalid & (outstanding == '0) & (written == '0) & ~spill_pending;

endmodule
