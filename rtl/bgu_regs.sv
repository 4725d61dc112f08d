// Register port: reg_clk front end, handshake to the core, and the clk-side registers and counters.
module bgu_regs
  import bgu_pkg::*;
(
  // Register port, reg_clk
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,       // synchronized reg_rst_n
  input  logic                  core_pin_rst_n,  // rst_n pin synchronized to reg_clk
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [5:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Core side, clk
  input  logic                  clk,
  input  logic                  rst_n,           // synchronized rst_n
  input  logic                  handshake_rst_n, // both resets low, synchronized to clk
  input  logic                  test_enable,
  output logic                  core_rst_n,

  // Configuration
  output logic [28:0]           base [0:7],
  output logic [28:0]           pitch [0:7],
  output logic [7:0]            scale_one,
  output logic [7:0]            scale_two,
  output logic [4:0]            shift,
  output logic                  running_next,    // RUNNING after this clk edge

  // Events and idle levels
  input  logic                  entry_accepted,
  input  logic                  entry_illegal,
  input  logic                  entry_spill,
  input  logic                  read_error,
  input  logic                  duplicate,
  input  logic                  chunk_sent,
  input  logic                  mid_chunk,
  input  logic                  sorter_idle,
  input  logic                  fetch_idle,
  input  logic                  gather_idle,
  input  logic                  rob_idle,
  input  logic                  writeback_idle
);

  // CORE RESET HANDSHAKE, CLK SIDE
  // core_token is held through a core reset until the front end has echoed it, so the front end sees
  // every rise and every fall, and the core leaves reset only on an echo that follows its fall.
  // handshake_rst_n clears it only while the front end is in reset as well, and masks it at once
  // because clk may not run yet at power-on.
  logic core_active;
  logic core_token;
  logic token_level;
  logic seen_sync;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_token <= 1'b0;
    end else if (!core_active && !seen_sync) begin
      core_token <= 1'b0;
    end else if (!core_token && seen_sync && rst_n) begin
      core_token <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else if (!core_token && seen_sync) begin
      core_active <= 1'b1;
    end
  end

  assign core_rst_n = rst_n && core_active;
  assign token_level = core_token && handshake_rst_n;

  // FRONT END, REG_CLK
  logic        core_active_sync;
  logic        reset_seen;
  logic        seen_level;
  logic        ack_sync;
  logic        cross_req;
  logic        cross_we;
  logic [5:0]  cross_addr;
  logic [28:0] cross_wdata;
  logic [31:0] core_rdata;
  logic        cross_ack;
  logic        ack_held;
  logic [31:0] rdata_held;
  logic        local_access;
  logic        core_reset_status;
  logic [31:0] local_rdata;
  logic [7:0]  version;

  bgu_sync u_active_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (token_level),
    .q     (core_active_sync)
  );

  bgu_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // Covers a short pin pulse until the handshake shows the core in reset
  logic reset_pending;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_seen <= 1'b0;
      reset_pending <= 1'b0;
    end else begin
      reset_seen <= !core_active_sync;
      if (!core_active_sync) begin
        reset_pending <= 1'b0;
      end else if (!core_pin_rst_n) begin
        reset_pending <= 1'b1;
      end
    end
  end

  // reg_rst_n asserts without a reg_clk edge, so the echo is withdrawn also while reg_clk is stopped
  assign seen_level = reset_seen && reg_rst_n;

  assign core_reset_status = !core_pin_rst_n || reset_pending || !core_active_sync;
  assign local_access = (reg_addr == ADDR_ID) || (reg_addr == ADDR_CORE);
  assign local_rdata = (reg_addr == ADDR_ID) ? {ID_PRODUCT, version, 8'(LANES)} : {31'd0, core_reset_status};

  bgu_revision #(.VALUE(ID_VERSION)) u_revision (.value(version));

  // A core reset withdraws the request, which is raised again once the core is back, because
  // the core takes only a request raised after its reset ends
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_held <= 1'b0;
      rdata_held <= 32'd0;
      cross_req <= 1'b0;
    end else if (ack_held) begin
      if (!reg_req) begin
        ack_held <= 1'b0;
        rdata_held <= 32'd0;
      end
    end else if (reg_req) begin
      if (local_access) begin
        ack_held <= 1'b1;
        rdata_held <= reg_we ? 32'd0 : local_rdata;
      end else if (cross_req) begin
        if (ack_sync) begin
          ack_held <= 1'b1;
          rdata_held <= cross_we ? 32'd0 : core_rdata;
          cross_req <= 1'b0;
        end else if (!core_active_sync) begin
          cross_req <= 1'b0;
        end
      end else if (!ack_sync && core_active_sync) begin
        cross_req <= 1'b1;
      end
    end
  end

  // Bits 31:29 of a write belong to no field
  logic unused_wdata;

  assign unused_wdata = ^reg_wdata[31:29];

  // Held stable for the core while cross_req is high, and kept through a front-end reset
  always_ff @(posedge reg_clk) begin
    if (!ack_held && reg_req && !local_access && !cross_req && !ack_sync && core_active_sync) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata[28:0];
    end
  end

  // The synchronized reset asserts without a clock edge, so both outputs fall at once
  assign reg_ack = ack_held && reg_rst_n;
  assign reg_rdata = rdata_held & {32{reg_rst_n}};

  // CORE SIDE OF THE HANDSHAKE, CLK
  logic req_sync;
  logic armed;
  logic access;

  bgu_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  bgu_sync u_seen_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (seen_level),
    .q     (seen_sync)
  );

  assign access = armed && req_sync && !cross_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
        cross_ack <= 1'b0;
      end else if (access) begin
        cross_ack <= 1'b1;
      end
    end
  end

  // ACCESS DECODE
  logic config_addr;
  logic config_write;
  logic config_refused;
  logic [2:0] camera;

  assign camera = cross_addr[2:0];
  assign config_addr = (cross_addr == ADDR_SCALE) || (cross_addr[5:3] == ADDR_BASE[5:3]) || (cross_addr[5:3] == ADDR_PITCH[5:3]);

  logic status_idle;
  logic running;
  logic stop_pending;
  logic cfg_err;

  assign config_write = access && cross_we && config_addr && !running && status_idle;
  assign config_refused = access && cross_we && config_addr && (running || !status_idle);

  // CONFIGURATION REGISTERS
  logic config_clk;

  bgu_icg u_config_icg (
    .clk         (clk),
    .enable      (config_write || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 8; c++) begin
        base[c] <= 29'd0;
        pitch[c] <= 29'd0;
      end
      scale_one <= 8'd0;
      scale_two <= 8'd0;
      shift <= 5'd0;
    end else if (config_write) begin
      if (cross_addr == ADDR_SCALE) begin
        scale_one <= cross_wdata[7:0];
        scale_two <= cross_wdata[15:8];
        shift <= cross_wdata[20:16];
      end
      if (cross_addr[5:3] == ADDR_BASE[5:3]) begin
        base[camera] <= cross_wdata[28:0];
      end
      if (cross_addr[5:3] == ADDR_PITCH[5:3]) begin
        pitch[camera] <= cross_wdata[28:0];
      end
    end
  end

  // CONTROL AND STATUS
  logic running_held;
  logic ctrl_write;
  logic start_write;
  logic stop_write;

  assign ctrl_write = access && cross_we && (cross_addr == ADDR_CTRL);
  assign start_write = ctrl_write && cross_wdata[0];
  assign stop_write = ctrl_write && cross_wdata[1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running_held <= 1'b0;
      stop_pending <= 1'b0;
      cfg_err <= 1'b0;
      status_idle <= 1'b1;
    end else begin
      status_idle <= sorter_idle && fetch_idle && gather_idle && rob_idle && writeback_idle;
      if (start_write) begin
        running_held <= 1'b1;
        stop_pending <= 1'b0;
      end else if (stop_write) begin
        stop_pending <= 1'b1;
      end else if (stop_pending && !mid_chunk) begin
        running_held <= 1'b0;
        stop_pending <= 1'b0;
      end
      if (config_refused) begin
        cfg_err <= 1'b1;
      end else if (access && cross_we && (cross_addr == ADDR_STATUS) && cross_wdata[2]) begin
        cfg_err <= 1'b0;
      end
    end
  end

  // The sorter looks at running only for the first entry of a chunk, so a pending stop
  // withdraws it at once and the chunk in progress still completes. Its ready register takes
  // the value after this edge, so that no first entry is taken on the edge after a STOP.
  assign running = running_held && !stop_pending;
  assign running_next = start_write || (running && !stop_write);

  // COUNTERS
  logic [5:0]       counter_event;
  logic [5:0]       counter_hit;
  logic [5:0][31:0] counter;
  logic [31:0]      counter_rdata;

  assign counter_event = {read_error, chunk_sent, entry_spill, duplicate, entry_illegal, entry_accepted};
  assign counter_hit[0] = (cross_addr == ADDR_ENTRIES);
  assign counter_hit[1] = (cross_addr == ADDR_ILLEGAL);
  assign counter_hit[2] = (cross_addr == ADDR_DUPLICATE);
  assign counter_hit[3] = (cross_addr == ADDR_SPILL);
  assign counter_hit[4] = (cross_addr == ADDR_CHUNKS);
  assign counter_hit[5] = (cross_addr == ADDR_READ_ERR);

  always_comb begin
    counter_rdata = 32'd0;
    for (int i = 0; i < 6; i++) begin
      if (counter_hit[i]) begin
        counter_rdata = counter[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (!core_rst_n) begin
        counter[i] <= 32'd0;
      end else if (access && cross_we && counter_hit[i]) begin
        counter[i] <= 32'd0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (access) begin
      if (cross_addr == ADDR_STATUS) begin
        core_rdata <= {29'd0, cfg_err, status_idle, running_held};
      end else if (cross_addr == ADDR_SCALE) begin
        core_rdata <= {11'd0, shift, scale_two, scale_one};
      end else if (cross_addr[5:3] == ADDR_BASE[5:3]) begin
        core_rdata <= {3'd0, base[camera]};
      end else if (cross_addr[5:3] == ADDR_PITCH[5:3]) begin
        core_rdata <= {3'd0, pitch[camera]};
      end else begin
        core_rdata <= counter_rdata;
      end
    end
  end

endmodule
