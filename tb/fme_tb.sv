// ============================================================================
// fme_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module fme_tb;

  import fme_tb_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] REG_COMPLETED  = 8'h0C;
  localparam logic [7:0] REG_DESC0      = 8'h10;
  localparam logic [7:0] REG_DESC1      = 8'h14;
  localparam logic [7:0] REG_DESC2      = 8'h18;
  localparam logic [7:0] REG_PUSH       = 8'h20;
  localparam logic [7:0] REG_BATCHES    = 8'h24;
  localparam logic [7:0] REG_SCALE0     = 8'h40;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ST_BUSY       = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_SATURATED  = 2;
  localparam int ST_DONE       = 3;
  localparam int ST_FRAMING    = 4;
  localparam int ST_ILLEGAL_OP = 5;
  localparam int ST_QUEUE_FULL = 11;

  localparam logic [31:0] STATUS_MASK = 32'h0000_0F3F;
  localparam logic [31:0] IRQ_MASK    = 32'h0000_003E;
  localparam logic [31:0] ID_VALUE    = {24'h464D05, 8'(LANES)};

  // A domain is in reset from the second rising edge after its reset input falls, so its ports may
  // show traffic in the two cycles before that edge and never after it
  localparam int RESET_LATENCY = 2;

  // Output stream modes
  localparam int OUT_ALWAYS   = 0;
  localparam int OUT_RANDOM   = 1;
  localparam int OUT_HOLD     = 2;
  localparam int OUT_STALL_AT = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk          = 1'b0;
  logic aclk         = 1'b0;
  logic rst_n        = 1'b0;
  logic axil_aresetn = 1'b0;

  real     period_ns  = 0.6667;
  int      aclk_phase = 0;
  longint  cycle      = 0;
  longint  acycle     = 0;

  // aclk rises with every second rising edge of clk, at the parity aclk_phase selects
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    if (!$value$plusargs("aclk_phase=%d", aclk_phase))
      aclk_phase = 0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      if (int'(cycle % 2) == aclk_phase) begin
        acycle = acycle + 1;
        aclk = 1'b1;
      end else begin
        aclk = 1'b0;
      end
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [7:0]   axil_awaddr  = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b0;
  logic [7:0]   axil_araddr  = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b0;
  logic         axil_irq;
  logic [255:0] in_data      = '0;
  logic         in_valid     = 1'b0;
  logic         in_last      = 1'b0;
  logic         in_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [31:0]  scan_in      = '0;
  logic [31:0]  scan_out;

  fme_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_irq     (axil_irq),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  longint watchdog_cycles = 400000;
  bit     checks_armed    = 1'b0;
  longint unsigned drive_state;

  // Descriptors by number, and those not yet retired in queue order
  typedef struct {
    int              op;
    int              level;
    int              target;
    int              address;
    int              count;
    int              dx;
    int              dy;
    int              dz;
    int              shift;
    longint unsigned seed;
    int              class_mode;
    int              pool_base;
    logic [31:0]     words [4];
  } desc_t;

  desc_t descs [$];
  int    pend  [$];
  int    pool  [$];
  int    stage [$];

  // Input stream
  typedef struct {
    logic [255:0] data;
    bit           last;
    int           id;
    int           transfer;
  } beat_t;

  beat_t  in_queue  [$];
  beat_t  in_parked [$];
  beat_t  in_current;
  bit     in_current_valid = 1'b0;
  bit     in_pause         = 1'b0;
  int     in_gap_percent   = 0;
  int     in_next_transfer = 0;
  int     in_open_transfer = -1;
  longint in_beats_taken   = 0;
  bit     s_in_fire        = 1'b0;

  // Output stream
  logic [255:0] out_beats [20];
  int     out_beat         = 0;
  int     out_mode         = OUT_ALWAYS;
  int     out_percent      = 100;
  int     out_stall_at     = 0;
  longint out_transfers    = 0;
  longint out_beats_total  = 0;
  bit     s_out_valid      = 1'b0;
  bit     s_out_ready      = 1'b0;
  bit     s_out_last       = 1'b0;
  logic [255:0] s_out_data       = '0;
  bit     out_was_stalled  = 1'b0;
  logic [255:0] out_stalled_data = '0;
  bit     out_stalled_last = 1'b0;

  // Last complete transfer and the cycle at which each of its beats was taken
  logic [255:0] last_transfer  [20];
  longint       out_beat_cycle [20];

  // Failures that a sequence counts before it fails
  int     misses_seen      = 0;
  string  first_failure;

  // Expected counters and flags
  int     exp_completed = 0;
  longint exp_batches   = 0;
  bit     exp_saturated = 1'b0;
  bit     exp_done      = 1'b0;
  bit     exp_illegal   = 1'b0;
  int     scale_shadow [16];

  // Reset pipes of both domains, as the design registers its reset inputs
  bit [RESET_LATENCY-1:0] core_reset_stages = '1;
  bit [RESET_LATENCY-1:0] axil_reset_stages = '1;
  bit     core_in_reset    = 1'b0;
  bit     axil_in_reset    = 1'b0;
  bit     core_reset_acted = 1'b0;
  bit     axil_reset_acted = 1'b0;
  bit     s_core_in_reset  = 1'b0;

  // ==========================================================================
  // Failure and messages
  // ==========================================================================

  function automatic void fail(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic logic [31:0] drive32();
    drive_state = next_state(drive_state);
    return state_value(drive_state);
  endfunction

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d cycles, %0d input beats taken and %0d waiting, %0d output beats, %0d descriptors pending",
                     cycle, in_beats_taken, in_queue.size() + in_current_valid, out_beats_total, pend.size()));
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // The design's state and outputs are undefined until a domain's reset has acted for the first
  // time, so nothing at the ports is judged before that. Both reset inputs are driven with
  // nonblocking assignments, so these processes read the values that the design's registers take.

  always @(posedge clk) begin
    core_reset_stages = {core_reset_stages[RESET_LATENCY-2:0], rst_n};
    core_in_reset = !core_reset_stages[RESET_LATENCY-1];
    if (core_in_reset)
      core_reset_acted = 1'b1;
  end

  always @(posedge aclk) begin
    axil_reset_stages = {axil_reset_stages[RESET_LATENCY-2:0], axil_aresetn};
    axil_in_reset = !axil_reset_stages[RESET_LATENCY-1];
    if (axil_in_reset)
      axil_reset_acted = 1'b1;
  end

  // ==========================================================================
  // Port sampling
  // ==========================================================================
  // Every input is driven just after a rising edge and every output is read at the falling edge before
  // the next one, so the values read are those the design and the bench see at that rising edge.

  always @(negedge clk) begin
    s_in_fire = core_reset_acted && in_valid && (in_ready === 1'b1);
    s_out_valid = core_reset_acted && (out_valid === 1'b1);
    s_out_ready = out_ready;
    s_out_last = (out_last === 1'b1);
    s_out_data = out_data;
    s_core_in_reset = core_in_reset;

    // Ports of a domain in reset
    if (core_in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, out_valid %b with the core in reset (interface 4 and 8)", in_ready, out_valid));
    if (axil_in_reset
        && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
            || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail($sformatf("AXI4-Lite ready or valid high with the aclk domain in reset (interface 4): aw %b w %b ar %b b %b r %b",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));

    // Control outputs known once both resets have acted
    if (checks_armed) begin
      if ($isunknown({in_ready, out_valid, axil_awready, axil_wready, axil_arready, axil_bvalid,
                      axil_rvalid, axil_irq}))
        fail("control output unknown");
      if (out_valid === 1'b1 && $isunknown({out_last, out_data}))
        fail("out_data or out_last unknown while out_valid is high");
      if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp}))
        fail("axil_rdata unknown while axil_rvalid is high");
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        fail("axil_bresp unknown while axil_bvalid is high");
    end
  end

  // Cycle of the last rising edge of axil_irq
  longint irq_rise_cycle = -1;
  logic   irq_seen       = 1'b0;

  always @(negedge clk) begin
    if (axil_irq === 1'b1 && irq_seen !== 1'b1)
      irq_rise_cycle = cycle;
    irq_seen = axil_irq;
  end

  // ==========================================================================
  // Input stream driver
  // ==========================================================================

  always @(posedge clk) begin
    if (s_in_fire) begin
      in_beats_taken = in_beats_taken + 1;
      in_open_transfer = in_current.last ? -1 : in_current.transfer;
      in_current_valid = 1'b0;
    end
    if (!in_current_valid && !in_pause && in_queue.size() != 0
        && (in_gap_percent == 0 || (drive32() % 100) >= in_gap_percent)) begin
      in_current = in_queue.pop_front();
      in_current_valid = 1'b1;
    end
    in_valid <= in_current_valid;
    if (in_current_valid) begin
      in_data <= in_current.data;
      in_last <= in_current.last;
    end else begin
      in_data <= {drive32(), drive32(), drive32(), drive32(), drive32(), drive32(), drive32(), drive32()};
      in_last <= drive32() % 2;
    end
  end

  function automatic bit input_idle();
    return in_queue.size() == 0 && !in_current_valid;
  endfunction

  // ==========================================================================
  // Output stream monitor
  // ==========================================================================

  always @(posedge clk) begin
    // Valid and data hold while a beat waits
    if (out_was_stalled && !s_core_in_reset) begin
      if (!s_out_valid)
        fail("out_valid fell before its beat was taken");
      else if (s_out_data !== out_stalled_data || s_out_last !== out_stalled_last)
        fail("out_data or out_last changed while the beat waited");
    end
    out_was_stalled = s_out_valid && !s_out_ready;
    out_stalled_data = s_out_data;
    out_stalled_last = s_out_last;

    if (s_out_valid && s_out_ready) begin
      out_beats_total = out_beats_total + 1;
      if (s_out_last != (out_beat == 19))
        fail($sformatf("out_last %b on beat %0d of a transfer (interface 5.2)", s_out_last, out_beat));
      out_beats[out_beat] = s_out_data;
      out_beat_cycle[out_beat] = cycle;
      out_beat = out_beat + 1;
      if (out_beat == 20) begin
        out_beat = 0;
        out_transfers = out_transfers + 1;
        last_transfer = out_beats;
        check_output_transfer();
      end
    end

    case (out_mode)
      OUT_ALWAYS:   out_ready <= 1'b1;
      OUT_RANDOM:   out_ready <= (drive32() % 100) < out_percent;
      OUT_HOLD:     out_ready <= 1'b0;
      OUT_STALL_AT: out_ready <= out_beat < out_stall_at;
      default:      out_ready <= 1'b1;
    endcase
  end

  // A held stream let go a number of cycles after its first beat is offered (output) or after the count
  // is set (input), so that a completion can be moved by single clk cycles
  int release_output_after = -1;
  int release_input_after  = -1;

  always @(negedge clk) begin : stream_release
    if (release_output_after >= 0 && out_valid === 1'b1) begin
      if (release_output_after == 0)
        out_mode = OUT_ALWAYS;
      release_output_after = release_output_after - 1;
    end
    if (release_input_after >= 0) begin
      if (release_input_after == 0)
        in_pause = 1'b0;
      release_input_after = release_input_after - 1;
    end
  end

  // ==========================================================================
  // Physical operator store
  // ==========================================================================
  // Class coefficients that turn a traceless multipole into the local of a target, so that P2M, M2L and
  // L2P together give the potential of the charges. With the multipole and the local of the generator's
  // polynomials, the local is L(j) = sum over i of (-1)^|alpha(j)| D^(alpha(j) + alpha(i)) (1/r) M(i), taken
  // at the source centre minus the target centre. Positions are in half cells, since Q1.23 spans one
  // cell, so a class vector of c cells lies at 2c. Every class is scaled by one power of two, the
  // largest that keeps every coefficient of every class inside 18 bits.

  localparam int CLASSES_PHYSICAL = 2;

  int  taylor_order      = 8;
  real taylor [729];
  real physical_coef [CLASSES][25][25];
  int  physical_exponent = 0;

  function automatic int taylor_index(input int gx, input int gy, input int gz);
    return gx + 9 * gy + 81 * gz;
  endfunction

  function automatic real factorial(input int n);
    real f;
    f = 1.0;
    for (int k = 2; k <= n; k++)
      f = f * k;
    return f;
  endfunction

  function automatic real magnitude(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  function automatic real power(input real x, input int n);
    real p;
    p = 1.0;
    for (int k = 0; k < n; k++)
      p = p * x;
    return p;
  endfunction

  // Taylor coefficients b(g) = D^g (1/r) / g! at a point, by the recurrence
  // n r^2 b(g) = -(2n - 1) sum over a of p_a b(g - e_a) - (n - 1) sum over a of b(g - 2 e_a)
  function automatic void taylor_at(input real px, input real py, input real pz);
    real r2;
    real first;
    real second;
    int gz;
    r2 = px * px + py * py + pz * pz;
    for (int n = 0; n <= taylor_order; n++)
      for (int gx = n; gx >= 0; gx--)
        for (int gy = n - gx; gy >= 0; gy--) begin
          gz = n - gx - gy;
          if (n == 0) begin
            taylor[0] = 1.0 / $sqrt(r2);
            continue;
          end
          first = 0.0;
          second = 0.0;
          if (gx >= 1)
            first += px * taylor[taylor_index(gx - 1, gy, gz)];
          if (gy >= 1)
            first += py * taylor[taylor_index(gx, gy - 1, gz)];
          if (gz >= 1)
            first += pz * taylor[taylor_index(gx, gy, gz - 1)];
          if (gx >= 2)
            second += taylor[taylor_index(gx - 2, gy, gz)];
          if (gy >= 2)
            second += taylor[taylor_index(gx, gy - 2, gz)];
          if (gz >= 2)
            second += taylor[taylor_index(gx, gy, gz - 2)];
          taylor[taylor_index(gx, gy, gz)] = -((2 * n - 1) * first + (n - 1) * second) / (n * r2);
        end
  endfunction

  // (-1)^|alpha(j)| D^(alpha(j) + alpha(i)) (1/r) at the point last given to taylor_at
  function automatic real local_coefficient(input int j, input int i);
    int gx;
    int gy;
    int gz;
    real value;
    gx = ALPHA_X[j] + ALPHA_X[i];
    gy = ALPHA_Y[j] + ALPHA_Y[i];
    gz = ALPHA_Z[j] + ALPHA_Z[i];
    value = taylor[taylor_index(gx, gy, gz)] * factorial(gx) * factorial(gy) * factorial(gz);
    return ((ALPHA_X[j] + ALPHA_Y[j] + ALPHA_Z[j]) % 2 == 1) ? -value : value;
  endfunction

  function automatic void fill_physical_classes();
    real largest;
    real scale;
    largest = 0.0;
    for (int c = 0; c < class_count; c++) begin
      taylor_at(2.0 * class_cx[c], 2.0 * class_cy[c], 2.0 * class_cz[c]);
      for (int j = 0; j < component_count; j++)
        for (int i = 0; i < component_count; i++) begin
          physical_coef[c][j][i] = local_coefficient(j, i);
          if (physical_coef[c][j][i] > largest)
            largest = physical_coef[c][j][i];
          else if (-physical_coef[c][j][i] > largest)
            largest = -physical_coef[c][j][i];
        end
    end
    physical_exponent = 0;
    while (largest * power(2.0, physical_exponent + 1) <= 131071.0)
      physical_exponent++;
    scale = power(2.0, physical_exponent);
    for (int c = 0; c < class_count; c++)
      for (int j = 0; j < component_count; j++)
        for (int i = 0; i < component_count; i++) begin
          class_coef[c][j][i] = int'($floor(physical_coef[c][j][i] * scale + 0.5));
          class_parity[c][j][i] = {1'((ALPHA_Z[j] + ALPHA_Z[i]) % 2),
                                   1'((ALPHA_Y[j] + ALPHA_Y[i]) % 2),
                                   1'((ALPHA_X[j] + ALPHA_X[i]) % 2)};
        end
  endfunction

  function automatic void select_classes(input longint unsigned seed, input int mode);
    if (mode == CLASSES_PHYSICAL)
      fill_physical_classes();
    else
      make_classes(seed, mode);
  endfunction

  // ==========================================================================
  // Model bookkeeping
  // ==========================================================================

  function automatic bit is_instant(input int id);
    int op;
    op = descs[id].op;
    if (op > OP_L2P)
      return 1'b1;
    if (op == OP_LOAD && (descs[id].count == 0 || descs[id].count > 256 || descs[id].target > 1))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_load(input int id);
    int address;
    int base;
    base = descs[id].pool_base;
    for (int a = 0; a < descs[id].count; a++) begin
      address = (descs[id].address + a) % 256;
      if (descs[id].target == 0) begin
        for (int c = 0; c < component_count; c++)
          brick_mem[address][c] = pool[base + 25 * a + c];
        brick_known[address] = 1'b1;
      end else begin
        for (int c = 0; c < 4; c++)
          pdata_mem[address][c] = pool[base + 4 * a + c];
        pdata_known[address] = 1'b1;
      end
    end
  endfunction

  function automatic void forget_load(input int id);
    int address;
    if (descs[id].op != OP_LOAD || is_instant(id))
      return;
    for (int a = 0; a < descs[id].count; a++) begin
      address = (descs[id].address + a) % 256;
      if (descs[id].target == 0)
        brick_known[address] = 1'b0;
      else
        pdata_known[address] = 1'b0;
    end
  endfunction

  // Retire the oldest descriptor as completed
  function automatic void retire_front();
    int id;
    id = pend.pop_front();
    if (descs[id].op == OP_LOAD && !is_instant(id))
      apply_load(id);
    if (sets_illegal_op(descs[id].op))
      exp_illegal = 1'b1;
    exp_completed = exp_completed + 1;
    exp_done = 1'b1;
  endfunction

  // Oldest descriptor that makes output; descriptors before it have completed
  function automatic int next_output_descriptor();
    while (pend.size() != 0) begin
      if (makes_output(descs[pend[0]].op))
        return pend[0];
      retire_front();
    end
    return -1;
  endfunction

  function automatic int pending_outputs();
    int n;
    n = 0;
    foreach (pend[k])
      if (makes_output(descs[pend[k]].op))
        n++;
    return n;
  endfunction

  function automatic string op_name(input int op);
    case (op)
      OP_LOAD: return "LOAD";
      OP_P2M:  return "P2M";
      OP_M2M:  return "M2M";
      OP_M2L:  return "M2L";
      OP_L2L:  return "L2L";
      OP_L2P:  return "L2P";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic void compute_descriptor(input int id);
    case (descs[id].op)
      OP_M2L: begin
        select_classes(descs[id].seed, descs[id].class_mode);
        compute_m2l(descs[id].shift);
      end
      OP_M2M: compute_m2m(descs[id].dx, descs[id].dy, descs[id].dz, descs[id].shift);
      OP_L2L: compute_l2l(descs[id].dx, descs[id].dy, descs[id].dz, descs[id].shift);
      OP_P2M: compute_p2m(descs[id].shift);
      OP_L2P: compute_l2p(descs[id].target, descs[id].shift);
      default: ;
    endcase
  endfunction

  // Compare one received output transfer with the model
  task automatic check_output_transfer();
    int id;
    int mismatches;
    logic [127:0] got;
    logic [127:0] expected;
    int t;
    int g;
    id = next_output_descriptor();
    if (id < 0)
      fail("output transfer with no descriptor to produce it");
    compute_descriptor(id);
    mismatches = 0;
    for (int w = 0; w < 8 * group_count; w++) begin
      got = out_beats[w / 2][128 * (w % 2) +: 128];
      expected = result_word(w);
      t = w / 5;
      g = w % 5;
      if (got[127:120] !== 8'h00) begin
        note($sformatf("descriptor %0d %s word %0d: bits 127:120 are %h, not zero (interface 5.2)",
                       id, op_name(descs[id].op), w, got[127:120]));
        mismatches++;
      end
      if (!result_known[t])
        continue;
      for (int c = 0; c < group_count; c++)
        if (got[24 * c +: 24] !== expected[24 * c +: 24]) begin
          if (mismatches < 12)
            note($sformatf("descriptor %0d %s level %0d shift %0d tile %0d component %0d: expected %0d, got %0d",
                           id, op_name(descs[id].op), descs[id].level, descs[id].shift, t, 5 * g + c,
                           sext24(expected[24 * c +: 24]), sext24(got[24 * c +: 24])));
          mismatches++;
        end
    end
    if (mismatches != 0)
      fail($sformatf("output of descriptor %0d (%s) differs from the model in %0d places",
                     id, op_name(descs[id].op), mismatches));
    for (int tt = 0; tt < tile_count; tt++)
      if (result_known[tt])
        for (int j = 0; j < component_count; j++)
          if (result_sat[tt][j])
            exp_saturated = 1'b1;
    exp_batches = exp_batches + translations(descs[id].op);
    void'(pend.pop_front());
    exp_completed = exp_completed + 1;
    exp_done = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Return at the falling edge of clk just before a rising edge of aclk
  task automatic aclk_sample();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  task automatic do_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int aw_delay, input int w_delay, input int b_delay, input bit aligned,
                          output logic [1:0] response);
    int n;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    n = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    response = 2'bxx;
    if (!aligned)
      @(posedge aclk);
    axil_awaddr <= address;
    axil_wdata <= data;
    axil_wstrb <= strobe;
    axil_awvalid <= (aw_delay == 0);
    axil_wvalid <= (w_delay == 0);
    axil_bready <= (b_delay == 0);
    while (!b_done) begin
      aclk_sample();
      if (axil_aresetn !== 1'b1)
        fail("AXI4-Lite write ran into a reset");
      if (axil_bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("write to %h: bvalid before address and data were both taken (interface 4)", address));
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire = axil_wvalid && axil_wready === 1'b1;
      b_fire = axil_bvalid === 1'b1 && axil_bready;
      if (b_fire)
        response = axil_bresp;
      @(posedge aclk);
      n++;
      if (aw_fire)
        aw_done = 1'b1;
      if (w_fire)
        w_done = 1'b1;
      if (b_fire)
        b_done = 1'b1;
      axil_awvalid <= !aw_done && n >= aw_delay;
      axil_wvalid <= !w_done && n >= w_delay;
      axil_bready <= !b_done && aw_done && w_done && n >= b_delay;
      if (n > 400)
        fail($sformatf("write to %h got no response", address));
    end
  endtask

  task automatic do_read(input logic [7:0] address, input int ar_delay, input int r_delay, input bit aligned,
                         output logic [31:0] data, output logic [1:0] response);
    int n;
    int ar_edge;
    bit ar_fire;
    bit r_fire;
    bit r_done;
    logic [31:0] held_data;
    bit held;
    n = 0;
    ar_edge = -1;
    r_done = 1'b0;
    held = 1'b0;
    data = 'x;
    response = 2'bxx;
    if (!aligned)
      @(posedge aclk);
    axil_araddr <= address;
    axil_arvalid <= (ar_delay == 0);
    axil_rready <= (r_delay == 0);
    while (!r_done) begin
      aclk_sample();
      if (axil_aresetn !== 1'b1)
        fail("AXI4-Lite read ran into a reset");
      if (axil_rvalid === 1'b1 && ar_edge < 0)
        fail($sformatf("read of %h: rvalid before the address was taken", address));
      if (ar_edge >= 0 && n == ar_edge + 1 && axil_rvalid !== 1'b1)
        fail($sformatf("read of %h: no data in the cycle after the address was taken (interface 4)", address));
      if (held && (axil_rvalid !== 1'b1 || axil_rdata !== held_data))
        fail($sformatf("read of %h: data changed or vanished while rready was low", address));
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      r_fire = axil_rvalid === 1'b1 && axil_rready;
      held = axil_rvalid === 1'b1 && !axil_rready;
      held_data = axil_rdata;
      if (r_fire) begin
        data = axil_rdata;
        response = axil_rresp;
      end
      @(posedge aclk);
      n++;
      if (ar_fire)
        ar_edge = n;
      if (r_fire)
        r_done = 1'b1;
      axil_arvalid <= ar_edge < 0 && n >= ar_delay;
      axil_rready <= !r_done && (r_delay == 0 || (ar_edge >= 0 && n >= ar_edge + r_delay));
      if (n > 400)
        fail($sformatf("read of %h got no data", address));
    end
    axil_rready <= 1'b0;
  endtask

  // Write and read one register with all three valids raised at the same edge
  task automatic do_write_read(input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic [1:0] write_response,
                               output logic [1:0] read_response, output int write_edge, output int read_edge);
    int n;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    n = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    write_edge = -1;
    read_edge = -1;
    @(posedge aclk);
    axil_awaddr <= address;
    axil_wdata <= data;
    axil_wstrb <= 4'b1111;
    axil_araddr <= address;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    axil_arvalid <= 1'b1;
    axil_bready <= 1'b1;
    axil_rready <= 1'b1;
    while (!(b_done && r_done)) begin
      aclk_sample();
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire = axil_wvalid && axil_wready === 1'b1;
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      b_fire = axil_bvalid === 1'b1 && axil_bready;
      r_fire = axil_rvalid === 1'b1 && axil_rready;
      if (b_fire)
        write_response = axil_bresp;
      if (r_fire) begin
        read_data = axil_rdata;
        read_response = axil_rresp;
      end
      @(posedge aclk);
      n++;
      if (aw_fire)
        aw_done = 1'b1;
      if (w_fire)
        w_done = 1'b1;
      if (aw_done && w_done && write_edge < 0)
        write_edge = n;
      if (ar_fire) begin
        ar_done = 1'b1;
        read_edge = n;
      end
      if (b_fire)
        b_done = 1'b1;
      if (r_fire)
        r_done = 1'b1;
      axil_awvalid <= !aw_done;
      axil_wvalid <= !w_done;
      axil_arvalid <= !ar_done;
      axil_bready <= !b_done;
      axil_rready <= !r_done;
      if (n > 400)
        fail("simultaneous write and read got no response");
    end
  endtask

  // A PUSH, then STATUS reads back to back from a number of aclk cycles after its response, each
  // address offered as soon as the last one was taken. Once a read shows DONE with BUSY clear,
  // COMPLETED is read once and the sequence ends. Every read is kept with the aclk edge, counted from
  // the PUSH's B handshake, at which its address was taken.
  logic [7:0]  poll_address  [$];
  logic [31:0] poll_data     [$];
  logic [1:0]  poll_response [$];
  int          poll_edge     [$];
  logic [1:0]  poll_push_response;

  task automatic do_push_poll(input int delay, input int limit);
    int n;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit ar_waiting;
    bit r_fire;
    bit want_completed;
    bit completed_sent;
    bit finished;
    logic [7:0] offered;
    logic [7:0] pending [$];
    poll_address.delete();
    poll_data.delete();
    poll_response.delete();
    poll_edge.delete();
    poll_push_response = 2'bxx;

    // PUSH
    n = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    @(posedge aclk);
    axil_awaddr <= REG_PUSH;
    axil_wdata <= drive32();
    axil_wstrb <= 4'b1111;
    axil_awvalid <= 1'b1;
    axil_wvalid <= 1'b1;
    axil_bready <= 1'b1;
    while (!b_done) begin
      aclk_sample();
      aw_fire = axil_awvalid && axil_awready === 1'b1;
      w_fire = axil_wvalid && axil_wready === 1'b1;
      b_fire = axil_bvalid === 1'b1 && axil_bready;
      if (b_fire)
        poll_push_response = axil_bresp;
      @(posedge aclk);
      n++;
      if (aw_fire)
        aw_done = 1'b1;
      if (w_fire)
        w_done = 1'b1;
      if (b_fire)
        b_done = 1'b1;
      axil_awvalid <= !aw_done;
      axil_wvalid <= !w_done;
      axil_bready <= !b_done;
      if (n > 400)
        fail("PUSH got no response");
    end

    // STATUS reads
    n = 0;
    repeat (delay) begin
      @(posedge aclk);
      n++;
    end
    offered = REG_STATUS;
    axil_araddr <= offered;
    axil_arvalid <= 1'b1;
    axil_rready <= 1'b1;
    want_completed = 1'b0;
    completed_sent = 1'b0;
    finished = 1'b0;
    while (!finished) begin
      aclk_sample();
      ar_fire = axil_arvalid && axil_arready === 1'b1;
      ar_waiting = axil_arvalid && !ar_fire;
      r_fire = axil_rvalid === 1'b1 && axil_rready;
      if (r_fire) begin
        if (pending.size() == 0)
          fail("read data with no read address taken");
        poll_address.push_back(pending.pop_front());
        poll_data.push_back(axil_rdata);
        poll_response.push_back(axil_rresp);
        if (poll_address[$] == REG_STATUS && axil_rdata[ST_DONE] === 1'b1 && axil_rdata[ST_BUSY] === 1'b0)
          want_completed = 1'b1;
        if (poll_address[$] == REG_COMPLETED)
          finished = 1'b1;
      end
      @(posedge aclk);
      n++;
      if (ar_fire) begin
        pending.push_back(offered);
        poll_edge.push_back(n);
      end
      if (!ar_waiting) begin
        if (!want_completed) begin
          offered = REG_STATUS;
          axil_araddr <= offered;
          axil_arvalid <= 1'b1;
        end else if (!completed_sent) begin
          offered = REG_COMPLETED;
          axil_araddr <= offered;
          axil_arvalid <= 1'b1;
          completed_sent = 1'b1;
        end else begin
          axil_arvalid <= 1'b0;
        end
      end
      if (n > limit)
        fail($sformatf("STATUS never showed the descriptor complete and the engine idle in %0d aclk cycles", limit));
    end
    axil_arvalid <= 1'b0;
    axil_rready <= 1'b0;
  endtask

  // The test sequences hand their accesses to this process. The ports must be driven from a module
  // process, since the compiled bench does not re-evaluate the design's logic after a class method
  // writes a port.
  localparam int REQUEST_WRITE      = 1;
  localparam int REQUEST_READ       = 2;
  localparam int REQUEST_WRITE_READ = 3;
  localparam int REQUEST_HELD_READ  = 4;
  localparam int REQUEST_QUIET      = 5;
  localparam int REQUEST_PUSH_POLL  = 6;

  int          request_kind;
  int          request_count = 0;
  int          done_count    = 0;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  int          request_delay [3];
  bit          request_aligned;
  logic [31:0] answer_data;
  logic [1:0]  answer_response;
  logic [1:0]  answer_read_response;
  int          answer_write_edge;
  int          answer_read_edge;

  // Accesses wait for the first reset of aclk to act
  always begin : axi_server
    wait (request_count != done_count && axil_reset_acted);
    case (request_kind)
      REQUEST_WRITE: do_write(request_address, request_data, request_strobe, request_delay[0], request_delay[1],
                              request_delay[2], request_aligned, answer_response);
      REQUEST_READ: do_read(request_address, request_delay[0], request_delay[1], request_aligned, answer_data,
                            answer_response);
      REQUEST_WRITE_READ: do_write_read(request_address, request_data, answer_data, answer_response,
                                        answer_read_response, answer_write_edge, answer_read_edge);
      REQUEST_PUSH_POLL: do_push_poll(request_delay[0], request_delay[1]);
      REQUEST_HELD_READ: begin
        @(posedge aclk);
        axil_araddr <= request_address;
        axil_arvalid <= 1'b1;
        axil_rready <= 1'b0;
        repeat (request_delay[0]) @(posedge aclk);
        axil_arvalid <= 1'b0;
      end
      default: begin
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
        axil_arvalid <= 1'b0;
        axil_bready <= 1'b0;
        axil_rready <= 1'b0;
      end
    endcase
    done_count = done_count + 1;
  end

  // The reset inputs are driven from here too, for the same reason
  bit rst_n_drive        = 1'b0;
  bit axil_aresetn_drive = 1'b0;
  int reset_requests     = 0;
  int reset_served       = 0;

  always begin : reset_driver
    wait (reset_requests != reset_served);
    rst_n <= rst_n_drive;
    axil_aresetn <= axil_aresetn_drive;
    reset_served = reset_requests;
  end

  // ==========================================================================
  // Test sequences
  // ==========================================================================
  // Every timed step of the tests is a method of this class, so that each exists once in the
  // compiled bench instead of being expanded at each of its call sites.

  class test_sequence;

    // ==========================================================================
    // AXI4-Lite requests
    // ==========================================================================

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, input int b_delay, input bit aligned,
                             output logic [1:0] response);
      request_kind = REQUEST_WRITE;
      request_address = address;
      request_data = data;
      request_strobe = strobe;
      request_delay[0] = aw_delay;
      request_delay[1] = w_delay;
      request_delay[2] = b_delay;
      request_aligned = aligned;
      request_count = request_count + 1;
      wait (done_count == request_count);
      response = answer_response;
    endtask

    task automatic axi_read(input logic [7:0] address, input int ar_delay, input int r_delay, input bit aligned,
                            output logic [31:0] data, output logic [1:0] response);
      request_kind = REQUEST_READ;
      request_address = address;
      request_delay[0] = ar_delay;
      request_delay[1] = r_delay;
      request_aligned = aligned;
      request_count = request_count + 1;
      wait (done_count == request_count);
      data = answer_data;
      response = answer_response;
    endtask

    task automatic axi_write_read(input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output logic [1:0] write_response,
                                  output logic [1:0] read_response, output int write_edge, output int read_edge);
      request_kind = REQUEST_WRITE_READ;
      request_address = address;
      request_data = data;
      request_count = request_count + 1;
      wait (done_count == request_count);
      read_data = answer_data;
      write_response = answer_response;
      read_response = answer_read_response;
      write_edge = answer_write_edge;
      read_edge = answer_read_edge;
    endtask


    // Master outputs low, as during a reset
    task automatic axi_quiet();
      request_kind = REQUEST_QUIET;
      request_count = request_count + 1;
      wait (done_count == request_count);
    endtask

    // A read address offered with rready low for a number of aclk cycles, leaving the data waiting
    task automatic axi_read_held(input logic [7:0] address, input int cycles);
      request_kind = REQUEST_HELD_READ;
      request_address = address;
      request_delay[0] = cycles;
      request_count = request_count + 1;
      wait (done_count == request_count);
    endtask

    // Reset inputs, changed after the current rising edge like a nonblocking assignment
    task automatic drive_core_reset(input bit level);
      rst_n_drive = level;
      reset_requests = reset_requests + 1;
      wait (reset_served == reset_requests);
    endtask

    task automatic drive_axil_reset(input bit level);
      axil_aresetn_drive = level;
      reset_requests = reset_requests + 1;
      wait (reset_served == reset_requests);
    endtask

    task automatic drive_both_resets(input bit level);
      rst_n_drive = level;
      axil_aresetn_drive = level;
      reset_requests = reset_requests + 1;
      wait (reset_served == reset_requests);
    endtask

    task automatic axi_push_poll(input int delay, input int limit);
      request_kind = REQUEST_PUSH_POLL;
      request_delay[0] = delay;
      request_delay[1] = limit;
      request_count = request_count + 1;
      wait (done_count == request_count);
    endtask

    // ==========================================================================
    // Register access
    // ==========================================================================

    task automatic reg_write_resp(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
      logic [1:0] response;
      axi_write(address, data, 4'b1111, 0, 0, 0, 1'b0, response);
      if (response !== expected)
        fail($sformatf("write %h to %h: response %b, expected %b (interface 4)", data, address, response, expected));
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
      reg_write_resp(address, data, OKAY);
      if (address >= REG_SCALE0 && address < REG_SCALE0 + 64)
        scale_shadow[(address - REG_SCALE0) / 4] = data[5:0];
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, 0, 0, 1'b0, data, response);
      if (response !== OKAY)
        fail($sformatf("read of %h: response %b, expected OKAY", address, response));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    task automatic read_batches(output longint batches);
      logic [31:0] data;
      reg_read(REG_BATCHES, data);
      batches = longint'(data);
    endtask

    task automatic set_scale(input int level, input int shift);
      reg_write(REG_SCALE0 + 8'(4 * level), 32'(shift));
    endtask

    task automatic clear_status(input logic [31:0] bits);
      reg_write(REG_STATUS, bits);
      if (bits[ST_SATURATED])
        exp_saturated = 1'b0;
      if (bits[ST_DONE])
        exp_done = 1'b0;
      if (bits[ST_ILLEGAL_OP])
        exp_illegal = 1'b0;
    endtask

    // ==========================================================================
    // Descriptors
    // ==========================================================================

    function automatic int new_descriptor(input int op, input int level, input int target, input int address,
                                          input int count, input int dx, input int dy, input int dz);
      desc_t d;
      logic [31:0] junk;
      logic [31:0] junk1;
      logic [31:0] junk2;
      logic [31:0] junk3;
      d.op = op;
      d.level = level;
      d.target = target;
      d.address = address;
      d.count = count;
      d.dx = sext24(dx[23:0]);
      d.dy = sext24(dy[23:0]);
      d.dz = sext24(dz[23:0]);
      d.shift = scale_shadow[level];
      d.seed = 0;
      d.class_mode = 0;
      d.pool_base = pool.size();
      junk = stim32();
      junk1 = stim32();
      junk2 = stim32();
      junk3 = stim32();

      // Fields a descriptor does not use carry random bits
      d.words[0] = {junk[31:10], 2'(target), 4'(level), 4'(op)};
      if (op == OP_LOAD)
        d.words[1] = {junk1[31:17], 9'(count), 8'(address)};
      else if (op == OP_M2M || op == OP_L2L)
        d.words[1] = {junk1[31:24], dx[23:0]};
      else
        d.words[1] = junk1;
      if (op == OP_M2M || op == OP_L2L) begin
        d.words[2] = {junk2[31:24], dy[23:0]};
        d.words[3] = {junk3[31:24], dz[23:0]};
      end else begin
        d.words[2] = junk2;
        d.words[3] = junk3;
      end
      descs.push_back(d);
      return descs.size() - 1;
    endfunction

    // Beats of a descriptor's input transfers
    function automatic logic [127:0] class_junk();
      return {drive32(), drive32(), drive32(), drive32()};
    endfunction

    function automatic void enqueue_input(input int id);
      beat_t b;
      int base;
      int beats;
      logic [127:0] unused;
      unused = ~((128'd1 << (21 * LANES * STEPS_PER_WORD)) - 128'd1);
      b.id = id;
      if (descs[id].op == OP_LOAD && !is_instant(id)) begin
        base = descs[id].pool_base;
        b.transfer = in_next_transfer;
        in_next_transfer++;
        if (descs[id].target == 0) begin
          for (int a = 0; a < descs[id].count; a++) begin
            int comps [25];
            for (int c = 0; c < component_count; c++)
              comps[c] = pool[base + 25 * a + c];
            for (int k = 0; k < 3; k++) begin
              if (k < 2)
                b.data = {pack_tensor_word(comps, 2 * k + 1), pack_tensor_word(comps, 2 * k)};
              else
                b.data = {drive32(), drive32(), drive32(), drive32(), pack_tensor_word(comps, 4)};

              // Unused bits of a word are ignored, so they carry random bits
              b.data[127:120] = 8'(drive32());
              if (k < 2)
                b.data[255:248] = 8'(drive32());
              b.last = (a == descs[id].count - 1) && (k == 2);
              in_queue.push_back(b);
            end
          end
        end else begin
          beats = (descs[id].count + 1) / 2;
          for (int k = 0; k < beats; k++) begin
            int p;
            p = base + 8 * k;
            b.data[127:0] = pack_particle(pool[p], pool[p + 1], pool[p + 2], pool[p + 3]);
            b.data[127:96] = drive32();
            if (2 * k + 1 < descs[id].count) begin
              b.data[255:128] = pack_particle(pool[p + 4], pool[p + 5], pool[p + 6], pool[p + 7]);
              b.data[255:224] = drive32();
            end else begin
              b.data[255:128] = {drive32(), drive32(), drive32(), drive32()};
            end
            b.last = (k == beats - 1);
            in_queue.push_back(b);
          end
        end
      end else if (descs[id].op == OP_M2L) begin
        select_classes(descs[id].seed, descs[id].class_mode);
        for (int c = 0; c < class_count; c++) begin
          b.transfer = in_next_transfer;
          in_next_transfer++;
          for (int k = 0; k < class_beats; k++) begin
            b.data[127:0] = class_word(c, 2 * k) | (class_junk() & unused);
            if (2 * k + 1 < CLASS_WORDS)
              b.data[255:128] = class_word(c, 2 * k + 1) | (class_junk() & unused);
            else
              b.data[255:128] = class_junk();
            b.last = (k == CLASS_BEATS - 1);
            in_queue.push_back(b);
          end
        end
      end
    endfunction

    // Queue count from STATUS
    task automatic queue_count(output int count);
      logic [31:0] status;
      read_status(status);
      count = int'(status[10:8]);
    endtask

    task automatic wait_queue_room();
      int count;
      int polls;
      polls = 0;
      queue_count(count);
      while (count >= 4) begin
        wait_clk(16);
        queue_count(count);
        polls++;
        if (polls > 20000)
          fail("descriptor queue never drained");
      end
    endtask

    // Write DESC0 to DESC3 and PUSH; the record joins the model before the push so its output can be matched
    task automatic push_id(input int id, input logic [1:0] expected, input bit room);
      logic [1:0] response;
      if (room)
        wait_queue_room();
      for (int w = 0; w < 4; w++)
        reg_write(REG_DESC0 + 8'(4 * w), descs[id].words[w]);
      pend.push_back(id);
      axi_write(REG_PUSH, stim32(), 4'b1111, 0, 0, 0, 1'b0, response);
      if (response !== expected)
        fail($sformatf("PUSH of descriptor %0d (%s): response %b, expected %b", id, op_name(descs[id].op),
                       response, expected));
      if (response !== OKAY)
        void'(pend.pop_back());
    endtask

    task automatic push(input int id);
      push_id(id, OKAY, 1'b1);
    endtask

    // Staged data for loads
    function automatic void stage_tensor_random(input int mode);
      for (int c = 0; c < component_count; c++)
        case (mode)
          0: stage.push_back(stim_signed(24));
          1: stage.push_back(stim_range(-1000, 1000));
          2: stage.push_back(stim_range(-(1 << 14), 1 << 14));
          3: stage.push_back(stim_range(-(1 << 20), 1 << 20));
          default: stage.push_back(0);
        endcase
    endfunction

    function automatic void stage_particle(input int x, input int y, input int z, input int q);
      stage.push_back(x);
      stage.push_back(y);
      stage.push_back(z);
      stage.push_back(q);
    endfunction

    function automatic void stage_particle_random(input int charge_bits);
      stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), stim_signed(charge_bits));
    endfunction

    function automatic int make_load(input int target, input int address, input int count);
      int id;
      int size;
      id = new_descriptor(OP_LOAD, 0, target, address, count, 0, 0, 0);
      size = (target == 0 ? 25 : 4) * ((count > 256 || target > 1) ? 0 : count);
      descs[id].pool_base = pool.size();
      for (int k = 0; k < size; k++)
        pool.push_back(stage.pop_front());
      return id;
    endfunction

    task automatic load(input int target, input int address, input int count);
      int id;
      id = make_load(target, address, count);
      enqueue_input(id);
      push(id);
    endtask

    task automatic load_random_brick(input int address, input int count, input int mode);
      for (int a = 0; a < count; a++)
        stage_tensor_random(mode);
      load(0, address, count);
    endtask

    function automatic int make_m2l(input int level, input longint unsigned seed, input int mode);
      int id;
      id = new_descriptor(OP_M2L, level, 0, 0, 0, 0, 0, 0);
      descs[id].seed = seed;
      descs[id].class_mode = mode;
      return id;
    endfunction

    task automatic m2l(input int level, input longint unsigned seed, input int mode);
      int id;
      id = make_m2l(level, seed, mode);
      enqueue_input(id);
      push(id);
    endtask

    task automatic op_shift(input int op, input int level, input int dx, input int dy, input int dz);
      push(new_descriptor(op, level, 0, 0, 0, dx, dy, dz));
    endtask

    task automatic op_particles(input int op, input int level, input int pass);
      push(new_descriptor(op, level, pass, 0, 0, 0, 0, 0));
    endtask

    task automatic op_instant(input int op);
      push(new_descriptor(op, 0, 0, 0, 0, 0, 0, 0));
    endtask

    // ==========================================================================
    // Quiet points and checks
    // ==========================================================================

    task automatic wait_input_sent(input int limit);
      int n;
      n = 0;
      while (!input_idle()) begin
        @(posedge clk);
        n++;
        if (n > limit)
          fail($sformatf("input stream stuck with %0d beats left (in_ready low)", in_queue.size() + in_current_valid));
      end
    endtask

    task automatic wait_outputs(input int limit);
      int n;
      n = 0;
      while (pending_outputs() != 0) begin
        wait_clk(8);
        n += 8;
        if (n > limit)
          fail($sformatf("%0d output transfers never arrived (first: descriptor %0d %s)", pending_outputs(),
                         next_output_descriptor(), op_name(descs[next_output_descriptor()].op)));
      end
    endtask

    // All input sent, all outputs received and the engine reports itself idle
    task automatic wait_idle(input int limit);
      logic [31:0] status;
      int quiet;
      int n;
      wait_input_sent(limit);
      wait_outputs(limit);
      quiet = 0;
      n = 0;
      while (quiet < 2) begin
        read_status(status);
        if (status[ST_BUSY] == 1'b0 && status[10:8] == 3'd0)
          quiet++;
        else
          quiet = 0;
        wait_clk(16);
        n++;
        if (n > limit / 16)
          fail($sformatf("engine never idle, STATUS %h", status));
      end
      while (pend.size() != 0)
        retire_front();
      if (out_beat != 0)
        fail($sformatf("output stopped after %0d beats of a transfer", out_beat));
    endtask

    // Counters, flags and the interrupt against the model, at a quiet point
    task automatic check_state(input string where);
      logic [31:0] status;
      logic [31:0] completed;
      logic [31:0] batches;
      logic [31:0] enable;
      reg_read(REG_COMPLETED, completed);
      if (completed[15:0] !== 16'(exp_completed))
        fail($sformatf("%s: COMPLETED %0d, expected %0d", where, completed[15:0], 16'(exp_completed)));
      reg_read(REG_BATCHES, batches);
      if (batches !== 32'(exp_batches))
        fail($sformatf("%s: BATCHES %0d, expected %0d", where, batches, 32'(exp_batches)));
      read_status(status);
      if (status[ST_SATURATED] !== exp_saturated)
        fail($sformatf("%s: STATUS.SATURATED %b, expected %b", where, status[ST_SATURATED], exp_saturated));
      if (status[ST_DONE] !== exp_done)
        fail($sformatf("%s: STATUS.DONE %b, expected %b", where, status[ST_DONE], exp_done));
      if (status[ST_FRAMING] !== 1'b0)
        fail($sformatf("%s: STATUS.FRAMING set without a framing error", where));
      if (status[ST_ILLEGAL_OP] !== exp_illegal)
        fail($sformatf("%s: STATUS.ILLEGAL_OP %b, expected %b", where, status[ST_ILLEGAL_OP], exp_illegal));
      if (status[ST_BUSY] !== 1'b0 || status[10:8] !== 3'd0 || status[ST_QUEUE_FULL] !== 1'b0)
        fail($sformatf("%s: STATUS %h not idle", where, status));
      reg_read(REG_IRQ_ENABLE, enable);
      wait_clk(4);
      if (axil_irq !== |(status[5:1] & enable[5:1]))
        fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h", where, axil_irq, status, enable));
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task automatic forget_model();
      for (int a = 0; a < 256; a++) begin
        brick_known[a] = 1'b0;
        pdata_known[a] = 1'b0;
        for (int c = 0; c < component_count; c++)
          brick_mem[a][c] = 0;
        for (int c = 0; c < 4; c++)
          pdata_mem[a][c] = 0;
      end
    endtask

    // Both resets, released in power-up order or on one aclk edge, then CORE_RESET cleared; every start
    // and change of aclk phase
    task automatic restart(input int phase, input bit together = 1'b0);
      checks_armed = 1'b0;
      @(posedge aclk);
      drive_core_reset(1'b0);
      drive_axil_reset(1'b0);
      axi_quiet();
      in_pause = 1'b1;
      wait_clk(4);
      aclk_phase = phase;
      wait_clk(20);
      in_queue.delete();
      in_parked.delete();
      in_current_valid = 1'b0;
      in_open_transfer = -1;
      pend.delete();
      out_beat = 0;
      out_mode = OUT_ALWAYS;
      exp_completed = 0;
      exp_batches = 0;
      exp_saturated = 1'b0;
      exp_done = 1'b0;
      exp_illegal = 1'b0;
      for (int l = 0; l < 16; l++)
        scale_shadow[l] = 0;
      forget_model();

      // Power-up order: the core leaves reset after the AXI4-Lite side, so CORE_RESET is set. Released
      // on one aclk edge, the core leaves first and the bit stays clear.
      @(posedge aclk);
      if (together) begin
        drive_both_resets(1'b1);
      end else begin
        drive_axil_reset(1'b1);
        repeat (4) @(posedge aclk);
        drive_core_reset(1'b1);
      end
      wait_clk(8);
      checks_armed = 1'b1;
      in_pause = 1'b0;
      if (together)
        reg_expect(REG_STATUS, 32'h0000_0000, STATUS_MASK, "STATUS after both resets rose on one aclk edge");
      else
        reg_expect(REG_STATUS, 32'h0000_0002, STATUS_MASK, "STATUS after power-up");
      clear_status(32'h0000_0002);
      reg_expect(REG_STATUS, 32'h0000_0000, STATUS_MASK, "STATUS after clearing CORE_RESET");
    endtask

    // ==========================================================================
    // Test: registers
    // ==========================================================================

    task automatic test_registers();
      logic [31:0] data;
      logic [31:0] value;
      logic [1:0] response;
      logic [1:0] write_response;
      logic [1:0] read_response;
      int write_edge;
      int read_edge;
      int id;
      int taken_before;

      // Reset values
      checks_armed = 1'b0;
      wait_clk(20);
      @(posedge aclk);
      drive_core_reset(1'b1);
      drive_axil_reset(1'b1);
      wait_clk(8);
      checks_armed = 1'b1;
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_STATUS, 32'h0000_0000, STATUS_MASK, "STATUS reset value");
      reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, "IRQ_ENABLE reset value");
      reg_expect(REG_COMPLETED, 32'h0, 32'h0000_FFFF, "COMPLETED reset value");
      for (int w = 0; w < 4; w++)
        reg_expect(REG_DESC0 + 8'(4 * w), 32'h0, 32'hFFFF_FFFF, "DESC reset value");
      reg_expect(REG_BATCHES, 32'h0, 32'hFFFF_FFFF, "BATCHES reset value");
      for (int l = 0; l < 16; l++)
        reg_expect(REG_SCALE0 + 8'(4 * l), 32'h0, 32'hFFFF_FFFF, "SCALE reset value");
      if (axil_irq !== 1'b0)
        fail("axil_irq high after reset with every enable clear");

      // Both resets released together leave CORE_RESET clear; a core reset alone sets it
      core_reset_idle();

      // Unmapped addresses read 0 with SLVERR and refuse writes
      for (int a = 'h28; a < 'h100; a += 4) begin
        if (a >= 'h40 && a < 'h80)
          continue;
        axi_read(8'(a), 0, 0, 1'b0, data, response);
        if (response !== SLVERR || data !== 32'h0)
          fail($sformatf("read of unmapped %h: data %h response %b, expected 0 and SLVERR", a, data, response));
      end
      axi_read(8'h2B, 0, 0, 1'b0, data, response);
      if (response !== SLVERR)
        fail("read of unmapped 2B not answered with SLVERR");
      axi_read(REG_PUSH, 0, 0, 1'b0, data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of PUSH: data %h response %b, expected 0 and SLVERR", data, response));
      reg_write_resp(8'h28, 32'h1234_5678, SLVERR);
      reg_write_resp(8'h3C, 32'h1234_5678, SLVERR);
      reg_write_resp(8'h80, 32'h1234_5678, SLVERR);
      reg_write_resp(8'hFC, 32'h1234_5678, SLVERR);

      // Read-only registers refuse writes and keep their values
      reg_write_resp(REG_ID, 32'hFFFF_FFFF, SLVERR);
      reg_write_resp(REG_COMPLETED, 32'h0000_FFFF, SLVERR);
      reg_write_resp(REG_BATCHES, 32'hFFFF_FFFF, SLVERR);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
      reg_expect(REG_COMPLETED, 32'h0, 32'h0000_FFFF, "COMPLETED after a refused write");
      reg_expect(REG_BATCHES, 32'h0, 32'hFFFF_FFFF, "BATCHES after a refused write");

      // DESC keeps 32 bits, SCALE keeps bits 5:0
      for (int w = 0; w < 4; w++) begin
        value = stim32();
        reg_write(REG_DESC0 + 8'(4 * w), value);
        reg_expect(REG_DESC0 + 8'(4 * w), value, 32'hFFFF_FFFF, "DESC read back");
      end
      for (int l = 0; l < 16; l++) begin
        value = stim32();
        value[5:0] = 6'(l * 4 + 3);
        reg_write(REG_SCALE0 + 8'(4 * l), value);
      end
      for (int l = 0; l < 16; l++)
        reg_expect(REG_SCALE0 + 8'(4 * l), 32'((l * 4 + 3) % 64), 32'hFFFF_FFFF, "SCALE keeps bits 5:0");

      // Address bits 1:0 are ignored
      reg_write(8'h47, 32'h0000_0015);
      reg_expect(REG_SCALE0 + 8'h4, 32'h15, 32'hFFFF_FFFF, "write to 47 lands in SCALE1");
      reg_expect(8'h46, 32'h15, 32'hFFFF_FFFF, "read of 46 returns SCALE1");

      // A write without every strobe gets SLVERR and changes nothing
      reg_write(REG_DESC0, 32'hA5A5_0001);
      axi_write(REG_DESC0, 32'h1111_1111, 4'b0111, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("write with wstrb 0111 not refused");
      axi_write(REG_DESC0, 32'h2222_2222, 4'b0000, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("write with wstrb 0000 not refused");
      axi_write(REG_DESC0, 32'h3333_3333, 4'b1000, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("write with wstrb 1000 not refused");
      reg_expect(REG_DESC0, 32'hA5A5_0001, 32'hFFFF_FFFF, "DESC0 after refused partial writes");
      axi_write(REG_SCALE0, 32'h0000_003F, 4'b0001, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("SCALE write with wstrb 0001 not refused");
      reg_expect(REG_SCALE0, 32'd3, 32'hFFFF_FFFF, "SCALE0 after a refused write");
      axi_write(REG_STATUS, 32'h0000_0002, 4'b1101, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("STATUS write with wstrb 1101 not refused");
      reg_expect(REG_STATUS, 32'h0000_0002, STATUS_MASK, "CORE_RESET kept after a refused clear");
      axi_write(REG_PUSH, 32'h0, 4'b1011, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("PUSH with wstrb 1011 not refused");
      reg_expect(REG_STATUS, 32'h0000_0002, STATUS_MASK, "queue empty after a refused PUSH");

      // Interrupt enables and the level interrupt
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE bits 5:1");
      wait_clk(6);
      if (axil_irq !== 1'b1)
        fail("axil_irq low with CORE_RESET set and enabled");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
      wait_clk(6);
      if (axil_irq !== 1'b0)
        fail("axil_irq high with every enable clear");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0002);

      // STATUS: write 1 clears, write 0 keeps, read-only bits ignore writes
      reg_write(REG_STATUS, 32'h0000_0F01);
      reg_expect(REG_STATUS, 32'h0000_0002, STATUS_MASK, "STATUS after writing read-only bits");
      reg_write(REG_STATUS, 32'h0000_0000);
      reg_expect(REG_STATUS, 32'h0000_0002, STATUS_MASK, "STATUS after writing zero");
      clear_status(32'h0000_0002);
      reg_expect(REG_STATUS, 32'h0000_0000, STATUS_MASK, "STATUS after clearing CORE_RESET");
      wait_clk(6);
      if (axil_irq !== 1'b0)
        fail("axil_irq high after CORE_RESET was cleared");

      // Address and data in either order, and a late bready
      axi_write(REG_DESC1, 32'hCAFE_0001, 4'b1111, 0, 3, 0, 1'b0, response);
      if (response !== OKAY)
        fail("write with address first refused");
      reg_expect(REG_DESC1, 32'hCAFE_0001, 32'hFFFF_FFFF, "write with address first");
      axi_write(REG_DESC1, 32'hCAFE_0002, 4'b1111, 4, 0, 0, 1'b0, response);
      if (response !== OKAY)
        fail("write with data first refused");
      reg_expect(REG_DESC1, 32'hCAFE_0002, 32'hFFFF_FFFF, "write with data first");
      axi_write(REG_DESC1, 32'hCAFE_0003, 4'b1111, 2, 2, 5, 1'b0, response);
      if (response !== OKAY)
        fail("write with late bready refused");
      reg_expect(REG_DESC1, 32'hCAFE_0003, 32'hFFFF_FFFF, "write with late bready");
      axi_write(REG_DESC1, 32'hCAFE_0004, 4'b1111, 6, 1, 0, 1'b0, response);
      reg_expect(REG_DESC1, 32'hCAFE_0004, 32'hFFFF_FFFF, "write with data well ahead");

      // A read held by a late rready
      axi_read(REG_DESC1, 2, 4, 1'b0, data, response);
      if (data !== 32'hCAFE_0004 || response !== OKAY)
        fail("read with late rready");

      // Write and read of one register in one cycle: the read returns the value before the write
      reg_write(REG_DESC2, 32'h0BAD_F00D);
      axi_write_read(REG_DESC2, 32'h600D_CAFE, data, write_response, read_response, write_edge, read_edge);
      if (write_response !== OKAY || read_response !== OKAY)
        fail("simultaneous write and read refused");
      note($sformatf("simultaneous write and read of DESC2: write taken at edge %0d, read at edge %0d",
                     write_edge, read_edge));
      if (read_edge <= write_edge && data !== 32'h0BAD_F00D)
        fail($sformatf("read in the cycle of a write returned %h, not the value before the write (interface 7)", data));
      if (read_edge > write_edge + 1 && data !== 32'h600D_CAFE)
        fail($sformatf("read after a write returned %h, not the written value", data));
      reg_expect(REG_DESC2, 32'h600D_CAFE, 32'hFFFF_FFFF, "DESC2 after the simultaneous write");
      reg_write(REG_SCALE0 + 8'h14, 32'h0000_0011);
      axi_write_read(REG_SCALE0 + 8'h14, 32'h0000_0022, data, write_response, read_response, write_edge, read_edge);
      if (read_edge <= write_edge && data !== 32'h0000_0011)
        fail($sformatf("SCALE5 read in the cycle of its write returned %h (interface 7)", data));
      reg_expect(REG_SCALE0 + 8'h14, 32'h0000_0022, 32'hFFFF_FFFF, "SCALE5 after the simultaneous write");
      scale_shadow[5] = 6'h22;
      for (int l = 0; l < 16; l++)
        set_scale(l, 16);

      // Beats with no descriptor to take them wait
      stage_tensor_random(0);
      stage_tensor_random(0);
      id = make_load(0, 40, 2);
      enqueue_input(id);
      taken_before = int'(in_beats_taken);
      wait_clk(300);
      if (in_beats_taken != taken_before)
        fail("input beats taken while no descriptor expects them (interface 7)");

      // Queue: a LOAD waiting for its transfer holds four more descriptors, a fifth is refused
      in_pause = 1'b1;
      wait_clk(2);
      push(id);
      wait_clk(40);
      for (int k = 0; k < 4; k++)
        push_id(new_descriptor(6 + k, 0, 0, 0, 0, 0, 0, 0), OKAY, 1'b0);
      wait_clk(20);
      read_status(data);
      if (data[10:8] !== 3'd4 || data[ST_QUEUE_FULL] !== 1'b1 || data[ST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h with a running LOAD and four queued descriptors", data));
      push_id(new_descriptor(OP_L2L, 0, 0, 0, 0, 0, 0, 0), SLVERR, 1'b0);
      read_status(data);
      if (data[10:8] !== 3'd4)
        fail("queue count changed by a refused PUSH");
      in_pause = 1'b0;
      wait_idle(20000);
      check_state("queue full");
      reg_expect(REG_COMPLETED, 32'd5, 32'h0000_FFFF, "COMPLETED after the LOAD and four others");

      // DONE and its interrupt
      reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
      wait_clk(6);
      if (axil_irq !== 1'b1)
        fail("axil_irq low with DONE set and enabled");
      clear_status(32'h0000_0008);
      wait_clk(6);
      if (axil_irq !== 1'b0)
        fail("axil_irq high after DONE was cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000);

      // Other operation codes, and LOADs of 0 or more than 256, complete at once
      for (int op = 6; op < 16; op++)
        op_instant(op);
      push(make_load(0, 3, 0));
      push(make_load(1, 3, 0));
      push(make_load(0, 3, 300));
      push(make_load(1, 3, 511));
      wait_idle(20000);
      check_state("descriptors that complete at once");

      // LOADs with TARGET 2 or 3 take no transfer, so a waiting one stays for the LOAD after them
      stage_tensor_random(0);
      id = make_load(0, 50, 1);
      enqueue_input(id);
      taken_before = int'(in_beats_taken);
      push(make_load(2, 50, 1));
      push(make_load(3, 50, 1));
      wait_clk(300);
      if (in_beats_taken != taken_before)
        fail("input beats taken by a LOAD with TARGET 2 or 3 (interface 5.1)");
      reg_expect(REG_COMPLETED, 32'(exp_completed + 2), 32'h0000_FFFF, "COMPLETED after LOADs with TARGET 2 and 3");
      push(id);
      wait_idle(20000);
      check_state("LOADs with TARGET 2 and 3");

      // One translation end to end
      load_random_brick(0, 1, 2);
      op_shift(OP_L2L, 3, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(20000);
      check_state("L2L after register tests");

      // Framing: a transfer whose last beat lacks in_last
      reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
      stage_tensor_random(0);
      stage_tensor_random(0);
      id = make_load(0, 100, 2);
      enqueue_input(id);
      foreach (in_queue[k])
        in_queue[k].last = 1'b0;
      push(id);
      wait_input_sent(2000);
      wait_clk(200);
      read_status(data);
      if (data[ST_FRAMING] !== 1'b1)
        fail("STATUS.FRAMING not set by a transfer without in_last on its last beat");
      wait_clk(6);
      if (axil_irq !== 1'b1)
        fail("axil_irq low with FRAMING set and enabled");
      reg_write(REG_STATUS, 32'h0000_0010);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0010, "FRAMING after its clear");
      pend.delete();
    endtask

    // ==========================================================================
    // Test: sustained M2L workload
    // ==========================================================================

    // BATCHES read back to back, with the cycle at which each read returned
    longint batch_values [$];
    longint batch_cycles [$];
    real    batch_times  [$];

    task automatic sample_batches(input longint final_count);
      longint value;
      value = 0;
      while (value < final_count) begin
        read_batches(value);
        batch_values.push_back(value);
        batch_cycles.push_back(cycle);
        batch_times.push_back($realtime);
      end
    endtask

    // Translations first to last of one target set, as BATCHES counts them. Translation k started
    // after read lo[k] and by read hi[k]. Every translation takes 25 STEPS cycles, so a set without a
    // stall fits one start time t0 with t0 + 25 STEPS k inside every bracket, and the slack says by
    // how many cycles it fits. The mean interval is taken between the middles of the end brackets.
    function automatic void batch_schedule(input longint first, input longint last, output real mean,
                                           output longint slack);
      longint span;
      longint lo;
      longint hi;
      longint latest_lo;
      longint earliest_hi;
      real first_middle;
      int i;
      span = 25 * STEPS;
      latest_lo = -(longint'(1) <<< 62);
      earliest_hi = longint'(1) <<< 62;
      first_middle = 0.0;
      mean = 0.0;
      i = 0;
      for (longint k = first; k <= last; k++) begin
        while (i < batch_values.size() && batch_values[i] < k)
          i++;
        if (i == 0 || i == batch_values.size())
          fail($sformatf("bench: translation %0d not bracketed by BATCHES reads", k));
        if (batch_values[i] != k)
          fail($sformatf("bench: BATCHES passed %0d between two reads %0d cycles apart", k,
                         batch_cycles[i] - batch_cycles[i - 1]));
        lo = batch_cycles[i - 1];
        hi = batch_cycles[i];
        if (lo - span * k > latest_lo)
          latest_lo = lo - span * k;
        if (hi - span * k < earliest_hi)
          earliest_hi = hi - span * k;
        if (k == first)
          first_middle = real'(lo + hi) / 2.0;
        else if (k == last)
          mean = (real'(lo + hi) / 2.0 - first_middle) / real'(last - first);
      end
      slack = earliest_hi - latest_lo;
    endfunction

    task automatic test_workload();
      real per_batch;
      real worst;
      longint slack;
      real idle_start;
      real load_start;

      restart(aclk_phase);
      set_scale(1, 22);
      in_gap_percent = 0;
      out_mode = OUT_ALWAYS;
      load_random_brick(0, 216, 0);
      m2l(1, 64'h1111, 0);
      m2l(1, 64'h2222, 0);

      // Every translation of both target sets, with full load from the first to the last
      load_start = $realtime;
      sample_batches(2 * OFFSETS);
      foreach (batch_values[i])
        if (batch_values[i] == 0)
          load_start = batch_times[i];
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", $realtime);
      worst = 0.0;
      for (int set = 0; set < 2; set++) begin
        batch_schedule(set * OFFSETS + 1, (set + 1) * OFFSETS, per_batch, slack);
        note($sformatf("target set %0d: %0.2f cycles per translation, %0d reads, schedule slack %0d cycles", set,
                       per_batch, batch_values.size(), slack));
        if (slack < 1)
          fail($sformatf("target set %0d: BATCHES reads show a stall between translations (slack %0d)", set, slack));
        if (per_batch > worst)
          worst = per_batch;
      end
      $display("FIGURE m2l_cycles_per_batch %0.1f", worst);

      wait_idle(120000);
      check_state("after two M2L target sets");

      // Idle window
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      wait_clk(3000);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      if (out_beats_total != 40 || in_beats_taken != 648 + 2 * CLASSES * CLASS_BEATS)
        fail("stream activity during the idle window");
    endtask

    // ==========================================================================
    // Test: M2L over all offsets and octants
    // ==========================================================================

    task automatic test_m2l();
      restart(aclk_phase);
      set_scale(2, 23);
      set_scale(3, 21);
      set_scale(4, 16);
      in_gap_percent = 10;
      out_mode = OUT_RANDOM;
      out_percent = 70;
      load_random_brick(0, 216, 0);
      m2l(2, 64'h3333, 0);
      m2l(3, 64'h4444, 0);
      op_shift(OP_L2L, 4, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(150000);
      check_state("after two M2L target sets at two levels");
    endtask

    // ==========================================================================
    // Test: M2M, L2L, P2M and L2P
    // ==========================================================================

    task automatic load_random_particles(input int address, input int count, input int charge_bits);
      for (int p = 0; p < count; p++)
        stage_particle_random(charge_bits);
      load(1, address, count);
    endtask

    task automatic test_operators();
      restart(aclk_phase);
      set_scale(5, 21);
      set_scale(6, 17);
      set_scale(7, 21);
      set_scale(8, 18);
      in_gap_percent = 20;
      out_mode = OUT_RANDOM;
      out_percent = 60;

      // Whole brick, particles of eight cells
      load_random_brick(0, 256, 0);
      load_random_particles(0, 200, 24);
      op_shift(OP_M2M, 5, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_M2M, 5, 24'h7FFFFF, 24'h800000, 24'h000000);
      op_shift(OP_M2M, 5, 24'h800000, 24'h800000, 24'h800000);
      op_shift(OP_L2L, 6, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 6, 24'h7FFFFF, 24'h7FFFFF, 24'h7FFFFF);
      op_shift(OP_L2L, 6, 24'hFFFFC0, 24'h00003F, 24'h800000);
      op_particles(OP_P2M, 7, 0);
      for (int pass = 0; pass < 4; pass++)
        op_particles(OP_L2P, 8, pass);

      // Loads that wrap at address 255, with an odd particle count
      load_random_brick(250, 10, 0);
      load_random_particles(250, 25, 24);
      op_particles(OP_L2P, 8, 0);
      op_particles(OP_P2M, 7, 0);
      op_shift(OP_M2M, 5, 0, 0, 0);
      op_shift(OP_L2L, 6, 0, 0, 0);
      wait_idle(100000);
      check_state("after the shift and particle operators");
    endtask

    // ==========================================================================
    // Test: rounding and saturation
    // ==========================================================================

    // Particles that give component 1 + axis of cell t the sum target: u of 65536 for the bulk, u of 1 for the rest
    function automatic void stage_cell_sums(input longint targets [3]);
      int count;
      longint q;
      longint remainder;
      longint bulk;
      int piece;
      count = 0;
      for (int axis = 0; axis < 3; axis++) begin
        q = targets[axis] >>> 16;
        remainder = targets[axis] - (q <<< 16);
        bulk = q;
        while (bulk != 0) begin
          if (bulk > 8388607)
            piece = 8388607;
          else if (bulk < -8388608)
            piece = -8388608;
          else
            piece = int'(bulk);
          bulk = bulk - piece;
          stage_particle(axis == 0 ? 8388607 : 0, axis == 1 ? 8388607 : 0, axis == 2 ? 8388607 : 0, piece);
          count++;
        end
        stage_particle(axis == 0 ? 128 : 0, axis == 1 ? 128 : 0, axis == 2 ? 128 : 0, int'(remainder));
        count++;
      end
      if (count > 25)
        $fatal(1, "bench: %0d particles needed for one cell", count);
      while (count < 25) begin
        stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), 0);
        count++;
      end
    endfunction

    // Sums at rounding ties and at the saturation limits for a shift
    function automatic longint rounding_case(input int shift, input int k);
      longint unit;
      longint half;
      longint top;
      longint bottom;
      unit = longint'(1) <<< shift;
      half = unit >>> 1;
      top = 64'sd8388607 * unit;
      bottom = -64'sd8388608 * unit;
      if (shift == 0)
        case (k % 8)
          0: return 8388607;
          1: return 8388608;
          2: return -8388608;
          3: return -8388609;
          4: return 1;
          5: return -1;
          6: return 64'sd1099511627775;
          default: return -64'sd1099511627776;
        endcase
      if (shift > 40)
        return ((k % 2) ? -1 : 1) * ((longint'(k % 5 + 1) <<< 39) + longint'(k));
      if (shift > 19)
        case (k % 8)
          0: return half;
          1: return -half;
          2: return 3 * half;
          3: return -3 * half;
          4: return half + 1;
          5: return -half - 1;
          6: return half - 1;
          default: return 5 * half;
        endcase
      case (k % 24)
        0: return half;
        1: return 3 * half;
        2: return 5 * half;
        3: return 7 * half;
        4: return -half;
        5: return -3 * half;
        6: return -5 * half;
        7: return -7 * half;
        8: return 3 * half + 1;
        9: return 3 * half - 1;
        10: return -3 * half + 1;
        11: return -3 * half - 1;
        12: return top;
        13: return top + half - 1;
        14: return top + half;
        15: return top + unit;
        16: return bottom;
        17: return bottom - half;
        18: return bottom - half - 1;
        19: return bottom - unit;
        20: return top - half;
        21: return bottom + half;
        22: return 3 * top;
        default: return 3 * bottom;
      endcase
    endfunction

    task automatic rounding_pass(input int level, input int shift, input int first_case);
      longint targets [3];
      set_scale(level, shift);
      for (int t = 0; t < tile_count; t++) begin
        for (int axis = 0; axis < 3; axis++)
          targets[axis] = rounding_case(shift, first_case + 3 * t + axis);
        stage_cell_sums(targets);
      end
      load(1, 0, 200);
      op_particles(OP_P2M, level, 0);
    endtask

    // Bricks of one value for M2M with d = 0: component j of parent t is 8 x 65536 x the value
    task automatic extreme_m2m(input int level, input int shift, input int value);
      set_scale(level, shift);
      for (int a = 0; a < 64; a++)
        for (int c = 0; c < component_count; c++)
          stage.push_back(((a / 8) % 2 == 0) ? value : -value - 1);
      load(0, 0, 64);
      op_shift(OP_M2M, level, 0, 0, 0);
    endtask

    task automatic test_rounding();
      logic [31:0] status;
      restart(aclk_phase);
      in_gap_percent = 5;
      out_mode = OUT_RANDOM;
      out_percent = 90;

      // No saturation yet
      for (int p = 0; p < 200; p++)
        stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), stim_range(-100, 100));
      load(1, 0, 200);
      set_scale(9, 30);
      op_particles(OP_P2M, 9, 0);
      wait_idle(20000);
      check_state("P2M without saturation");

      // Ties and limits at several shifts, saturating; SATURATED sticky
      rounding_pass(1, 1, 0);
      rounding_pass(2, 16, 24);
      rounding_pass(3, 17, 12);
      rounding_pass(4, 0, 0);
      rounding_pass(5, 5, 7);
      wait_idle(40000);
      check_state("rounding at shifts 0, 1, 5, 16 and 17");
      if (!exp_saturated)
        fail("bench: rounding cases produced no saturation");
      for (int p = 0; p < 200; p++)
        stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), stim_range(-100, 100));
      load(1, 0, 200);
      op_particles(OP_P2M, 9, 0);
      wait_idle(20000);
      check_state("SATURATED stays set");

      // W1C of SATURATED alone
      reg_write(REG_STATUS, 32'h0000_0000);
      read_status(status);
      if (status[ST_SATURATED] !== 1'b1 || status[ST_DONE] !== 1'b1)
        fail("writing zero to STATUS changed a flag");
      clear_status(32'h0000_0004);
      read_status(status);
      if (status[ST_SATURATED] !== 1'b0 || status[ST_DONE] !== 1'b1)
        fail($sformatf("clearing SATURATED gave STATUS %h", status));
      check_state("SATURATED cleared");

      // Large shifts
      rounding_pass(6, 40, 0);
      rounding_pass(7, 63, 0);
      rounding_pass(8, 24, 3);
      wait_idle(40000);
      check_state("rounding at shifts 24, 40 and 63");

      // Largest sums of M2M at the limits and beyond
      extreme_m2m(10, 19, 8388607);
      extreme_m2m(11, 19, -8388608);
      extreme_m2m(12, 0, 8388607);
      extreme_m2m(13, 18, 8388607);
      extreme_m2m(14, 42, -8388608);
      wait_idle(40000);
      check_state("M2M at the limits");
      clear_status(32'h0000_000C);
      check_state("flags cleared");
    endtask

    // Worked examples of section 1.2
    task automatic check_rounding_model();
      bit sat;
      longint values [12] = '{3, 5, -3, -5, 7, 6, -1, 1, 64'sd16777215, 64'sd16777213, -64'sd16777217, -64'sd16777219};
      int shifts [12] = '{1, 1, 1, 1, 1, 2, 1, 1, 1, 1, 1, 1};
      int expected [12] = '{2, 2, -2, -2, 4, 2, 0, 0, 8388607, 8388606, -8388608, -8388608};
      bit expected_sat [12] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1};
      for (int k = 0; k < 12; k++)
        if (round_result(values[k], shifts[k], sat) != expected[k] || sat != expected_sat[k])
          fail($sformatf("bench model: round(%0d, %0d) = %0d sat %b, expected %0d sat %b", values[k], shifts[k],
                         round_result(values[k], shifts[k], sat), sat, expected[k], expected_sat[k]));
      if (round_result(-1, 63, sat) != 0 || round_result(64'sh4000_0000_0000_0000, 63, sat) != 0
          || round_result(64'sh4000_0000_0000_0001, 63, sat) != 1 || round_result(12345, 0, sat) != 12345)
        fail("bench model: rounding at shifts 0 and 63");
      if (monomial(2, 0, 0, 8388607, 0, 0) != 32768 || monomial(1, 0, 0, -8388608, 0, 0) != -65536
          || monomial(0, 0, 0, 5, 6, 7) != 65536 || monomial(4, 0, 0, 8388607, 0, 0) != 2731)
        fail("bench model: monomials at the limits");
    endtask

    // ==========================================================================
    // Test: back-pressure
    // ==========================================================================

    task automatic test_backpressure();
      longint batches;
      longint last_batches;
      longint beats_before;
      int still;
      int pushed;
      int full_for;
      int count;
      restart(aclk_phase);
      for (int l = 0; l < 16; l++)
        set_scale(l, 14 + l % 6);
      in_gap_percent = 0;
      load_random_brick(0, 216, 3);

      // Twenty L2L with the output held: the engine must hold off, not drop
      wait_idle(10000);
      out_mode = OUT_HOLD;
      pushed = 0;
      full_for = 0;
      while (pushed < 20 && full_for < 3000) begin
        queue_count(count);
        if (count < 4) begin
          op_shift(OP_L2L, pushed % 16, stim_signed(24), stim_signed(24), stim_signed(24));
          pushed++;
          full_for = 0;
        end else begin
          wait_clk(100);
          full_for += 100;
        end
      end
      read_batches(batches);
      wait_clk(3000);
      read_batches(last_batches);
      if (out_beats_total != 0)
        fail("output taken while out_ready was low");
      if (last_batches != batches)
        fail("translations went on for 3000 cycles with the output held and the queue full");
      note($sformatf("%0d descriptors pushed, %0d translations issued with the output held", pushed, batches));
      out_mode = OUT_RANDOM;
      out_percent = 30;
      while (pushed < 20) begin
        op_shift(OP_L2L, pushed % 16, stim_signed(24), stim_signed(24), stim_signed(24));
        pushed++;
      end
      wait_idle(60000);
      check_state("twenty L2L after a long stall");

      // A stall that alternates with every beat
      out_mode = OUT_RANDOM;
      out_percent = 50;
      for (int k = 0; k < 4; k++)
        op_shift(OP_M2M, k, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(60000);
      check_state("M2M with half the beats stalled");

      // L2L, L2L, then M2L with the output held through the whole target set
      out_mode = OUT_HOLD;
      beats_before = out_beats_total;
      read_batches(batches);
      op_shift(OP_L2L, 3, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 4, stim_signed(24), stim_signed(24), stim_signed(24));
      m2l(5, 64'h5555, 1);
      last_batches = batches;
      still = 0;
      while (last_batches < batches + 191) begin
        wait_clk(500);
        read_batches(last_batches);
        still++;
        if (still > 200)
          fail($sformatf("M2L stopped at BATCHES %0d with the output held", last_batches));
      end
      wait_clk(3000);
      if (out_beats_total != beats_before)
        fail("output taken while out_ready was low");
      out_mode = OUT_RANDOM;
      out_percent = 40;
      wait_idle(60000);
      check_state("L2L, L2L and M2L after a stall");
    endtask

    // ==========================================================================
    // Test: consecutive target sets at different levels
    // ==========================================================================

    task automatic test_levels();
      int count;
      restart(aclk_phase);
      for (int l = 0; l < 16; l++)
        set_scale(l, 8 + l);
      in_gap_percent = 0;
      out_mode = OUT_ALWAYS;
      load_random_brick(0, 64, 2);
      load_random_particles(0, 200, 12);
      wait_idle(20000);

      // Back to back, each set at another level
      op_shift(OP_L2L, 3, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 15, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 0, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_M2M, 9, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 1, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_M2M, 14, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_M2M, 4, stim_signed(24), stim_signed(24), stim_signed(24));
      op_particles(OP_P2M, 12, 0);
      op_particles(OP_L2P, 5, 1);
      op_particles(OP_P2M, 2, 0);
      op_shift(OP_L2L, 13, stim_signed(24), stim_signed(24), stim_signed(24));
      op_particles(OP_L2P, 10, 3);
      op_shift(OP_L2L, 6, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_L2L, 11, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(60000);
      check_state("sets at alternating levels");

      // SCALE written while a descriptor runs applies to the next one taken
      set_scale(7, 12);
      op_shift(OP_M2M, 7, stim_signed(24), stim_signed(24), stim_signed(24));
      queue_count(count);
      while (count != 0)
        queue_count(count);
      wait_clk(100);
      set_scale(7, 19);
      op_shift(OP_L2L, 7, stim_signed(24), stim_signed(24), stim_signed(24));
      op_shift(OP_M2M, 7, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(20000);
      check_state("SCALE written while a descriptor ran");
    endtask

    // Operators and levels in one run, since the sign-off takes at most twelve runs of a bench
    task automatic test_operators_and_levels();
      test_operators();
      test_levels();
    endtask

    // ==========================================================================
    // Test: crossings at both aclk phases
    // ==========================================================================

    task automatic test_phases();
      logic [31:0] status;
      int taken_before;
      int id;
      for (int phase = 0; phase < 2; phase++) begin
        restart(phase);
        note($sformatf("aclk phase %0d", phase));
        for (int l = 0; l < 16; l++)
          set_scale(l, 15);
        set_scale(1, 0);
        set_scale(3, 17);
        load_random_brick(0, 1, 0);
        wait_idle(5000);
        check_state("after a LOAD");

        // A descriptor pushed while CORE_RESET is set waits for the clear
        core_reset_idle();
        reg_write(REG_IRQ_ENABLE, 32'h0000_001E);
        op_shift(OP_L2L, 2, stim_signed(24), stim_signed(24), stim_signed(24));
        wait_clk(400);
        read_status(status);
        if (status[10:8] !== 3'd1)
          fail($sformatf("STATUS %h: descriptor taken while CORE_RESET was set (interface 4.2)", status));
        reg_expect(REG_BATCHES, 32'(exp_batches), 32'hFFFF_FFFF, "BATCHES while CORE_RESET was set");
        if (axil_irq !== 1'b1)
          fail("axil_irq low with CORE_RESET set and enabled");
        clear_status(32'h0000_0002);
        wait_idle(5000);
        check_state("first descriptor after CORE_RESET");

        // Pops in quick succession
        clear_status(32'h0000_0008);
        taken_before = int'(out_transfers);
        for (int k = 0; k < 4; k++)
          push_id(new_descriptor(k % 2 == 0 ? OP_L2L : 9, k, 0, 0, 0, stim32(), stim32(), stim32()), OKAY, 1'b0);
        wait_idle(5000);
        check_state("four pushes in quick succession");
        if (out_transfers != taken_before + 2)
          fail("a descriptor ran twice or not at all");
        for (int k = 0; k < 4; k++)
          push_id(new_descriptor(10 + k, 0, 0, 0, 0, 0, 0, 0), OKAY, 1'b0);
        wait_idle(5000);
        check_state("four completions at once");

        // SATURATED from one saturating set, then not from a clean one
        clear_status(32'h0000_000C);
        op_shift(OP_L2L, 1, 0, 0, 0);
        wait_idle(5000);
        check_state("saturating L2L");
        clear_status(32'h0000_0004);
        op_shift(OP_L2L, 3, 0, 0, 0);
        wait_idle(5000);
        check_state("L2L without saturation");

        // FRAMING from a transfer without in_last and from one with it early; the beats land all the same
        reg_write(REG_IRQ_ENABLE, 32'h0000_0010);
        for (int early = 0; early < 2; early++) begin
          stage_tensor_random(2);
          stage_tensor_random(2);
          id = make_load(0, 0, 2);
          enqueue_input(id);
          for (int k = 0; k < 6; k++)
            in_queue[in_queue.size() - 6 + k].last = (early == 1 && k == 2);
          push(id);
          wait_idle(5000);
          read_status(status);
          if (status[ST_FRAMING] !== 1'b1)
            fail($sformatf("STATUS %h: FRAMING not set by a transfer with in_last %s (interface 5.1)", status,
                           early ? "early" : "missing"));
          wait_clk(6);
          if (axil_irq !== 1'b1)
            fail("axil_irq low with FRAMING set and enabled");
          reg_write(REG_STATUS, 32'h0000_0010);
          wait_clk(6);
          if (axil_irq !== 1'b0)
            fail("axil_irq high after FRAMING was cleared");
          op_shift(OP_L2L, 3, stim32(), stim32(), stim32());
          wait_idle(5000);
          check_state("L2L on a brick loaded with a framing error");
        end
      end
    endtask

    // Core reset with nothing running; CORE_RESET stays set for the caller to clear
    task automatic core_reset_idle();
      logic [31:0] status;
      @(posedge clk);
      drive_core_reset(1'b0);
      wait_clk(12);
      read_status(status);
      if (status[ST_CORE_RESET] !== 1'b1)
        fail("STATUS.CORE_RESET clear while rst_n is low (interface 4.1)");
      @(posedge clk);
      drive_core_reset(1'b1);
      wait_clk(8);
      read_status(status);
      if (status[ST_CORE_RESET] !== 1'b1)
        fail("STATUS.CORE_RESET not kept after rst_n rose");
    endtask

    // ==========================================================================
    // Test: reset of clk alone
    // ==========================================================================

    // Descriptors dropped by a core reset: every one not kept in the queue that has not completed
    task automatic core_reset_bookkeeping(input int kept, input bit running, output int dropped_translations);
      int total;
      int id;
      dropped_translations = 0;
      total = pend.size() - kept;
      if (total < 0)
        fail($sformatf("bench: %0d descriptors queued after a core reset, only %0d pending", kept, pend.size()));
      for (int k = 0; k < total; k++) begin
        id = pend[0];
        if (makes_output(descs[id].op)) begin
          dropped_translations += translations(descs[id].op);
          void'(pend.pop_front());
        end else if (running && k == total - 1) begin
          forget_load(id);
          void'(pend.pop_front());
        end else begin
          retire_front();
        end
      end
    endtask

    // Resynchronise BATCHES after translations that may or may not have been issued
    task automatic resync_batches(input int uncertain, input string where);
      longint batches;
      read_batches(batches);
      if (batches < exp_batches || batches > exp_batches + uncertain)
        fail($sformatf("%s: BATCHES %0d, expected %0d to %0d", where, batches, exp_batches, exp_batches + uncertain));
      exp_batches = batches;
    endtask

    // Beats of the transfer that a reset cut go on; every later beat waits for CORE_RESET to clear
    function automatic void park_input();
      int open;
      beat_t keep [$];
      open = in_current_valid ? in_current.transfer : in_open_transfer;
      foreach (in_queue[k])
        if (in_queue[k].transfer == open)
          keep.push_back(in_queue[k]);
        else
          in_parked.push_back(in_queue[k]);
      in_queue = keep;
    endfunction

    // Parked beats of descriptors that are still queued go back to the stream
    function automatic void unpark_input();
      foreach (in_parked[k]) begin
        bit live;
        live = 1'b0;
        foreach (pend[m])
          if (pend[m] == in_parked[k].id)
            live = 1'b1;
        if (live)
          in_queue.push_back(in_parked[k]);
      end
      in_parked.delete();
    endfunction

    task automatic check_no_activity(input int cycles, input string where);
      longint transfers_before;
      longint beats_before;
      logic [31:0] status;
      transfers_before = out_beats_total;
      beats_before = in_beats_taken;
      wait_clk(cycles);
      if (out_beats_total != transfers_before)
        fail($sformatf("%s: output beats appeared", where));
      read_status(status);
      if (status[ST_BUSY] !== 1'b0 || status[10:8] !== 3'd0)
        fail($sformatf("%s: STATUS %h, expected idle", where, status));
      reg_expect(REG_BATCHES, 32'(exp_batches), 32'hFFFF_FFFF, {where, ": BATCHES"});
      reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, {where, ": COMPLETED"});
    endtask

    task automatic test_core_reset();
      logic [31:0] status;
      logic [31:0] saved_words [4];
      logic [1:0] response;
      longint batches;
      int kept;
      int dropped;
      int id_a;
      int id_d;
      int id_b;
      longint taken_base;
      for (int phase = 0; phase < 2; phase++) begin
        restart(phase);
        note($sformatf("aclk phase %0d", phase));
        for (int l = 0; l < 16; l++)
          set_scale(l, 17 + l % 4);
        reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
        load_random_brick(0, 64, 2);
        wait_idle(5000);

        // ---- Mid input transfer: LOAD A cut, LOAD D and M2M B queued behind it
        in_pause = 1'b1;
        for (int a = 0; a < 64; a++)
          stage_tensor_random(2);
        id_a = make_load(0, 0, 64);
        enqueue_input(id_a);
        push(id_a);
        for (int a = 0; a < 64; a++)
          stage_tensor_random(2);
        id_d = make_load(0, 0, 64);
        enqueue_input(id_d);
        push(id_d);
        id_b = new_descriptor(OP_M2M, 1, 0, 0, 0, stim32(), stim32(), stim32());
        push(id_b);
        taken_base = in_beats_taken;
        in_pause = 1'b0;
        wait (in_beats_taken >= taken_base + 90);
        @(posedge clk);
        drive_core_reset(1'b0);
        park_input();
        wait_clk(6);

        // During the reset: PUSH refused, CORE_RESET set, registers kept
        for (int w = 0; w < 4; w++)
          reg_read(REG_DESC0 + 8'(4 * w), saved_words[w]);
        axi_write(REG_PUSH, 32'h0, 4'b1111, 0, 0, 0, 1'b0, response);
        if (response !== SLVERR)
          fail("PUSH while rst_n is low not refused (interface 4.2)");
        read_status(status);
        if (status[ST_CORE_RESET] !== 1'b1 || status[10:8] !== 3'd2)
          fail($sformatf("STATUS %h during a core reset with two queued descriptors", status));
        wait_clk(6);
        if (axil_irq !== 1'b1)
          fail("axil_irq low with CORE_RESET set and enabled");
        for (int w = 0; w < 4; w++)
          reg_expect(REG_DESC0 + 8'(4 * w), saved_words[w], 32'hFFFF_FFFF, "DESC kept through a core reset");
        wait_clk(10);

        // Reset ends at an aclk edge; a PUSH and the next beat of A arrive in the first cycle.
        // DESC0 to DESC3 still hold the words of B, so the PUSH queues a copy of B.
        @(posedge aclk);
        drive_core_reset(1'b1);
        descs.push_back(descs[id_b]);
        pend.push_back(descs.size() - 1);
        axi_write(REG_PUSH, 32'h0, 4'b1111, 0, 0, 0, 1'b1, response);
        if (response !== OKAY)
          fail("PUSH in the first aclk cycle after a core reset refused");
        core_reset_bookkeeping(3, 1'b1, dropped);
        read_status(status);
        if (status[ST_CORE_RESET] !== 1'b1 || status[10:8] !== 3'd3 || status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h after a core reset, expected CORE_RESET and three queued", status));

        // The rest of A is taken and dropped while CORE_RESET is set
        wait_input_sent(3000);
        check_counters_during_core_reset();
        clear_status(32'h0000_0002);
        unpark_input();
        wait_idle(20000);
        check_state("descriptors queued across a core reset mid transfer");

        // ---- While tiles run: M2M G dropped, L2L H kept
        read_batches(batches);
        push(new_descriptor(OP_M2M, 3, 0, 0, 0, stim32(), stim32(), stim32()));
        push(new_descriptor(OP_L2L, 0, 0, 0, 0, stim32(), stim32(), stim32()));
        while (batches < exp_batches + 4)
          read_batches(batches);
        @(posedge clk);
        drive_core_reset(1'b0);
        wait_clk(4);
        for (int a = 0; a < 64; a++)
          stage_tensor_random(2);
        id_d = make_load(0, 0, 64);
        for (int w = 0; w < 4; w++)
          reg_write(REG_DESC0 + 8'(4 * w), descs[id_d].words[w]);
        read_status(status);
        if (status[10:8] !== 3'd1)
          fail($sformatf("STATUS %h during a core reset with one queued descriptor", status));
        wait_clk(8);
        @(posedge aclk);
        drive_core_reset(1'b1);
        pend.push_back(id_d);
        axi_write(REG_PUSH, 32'h0, 4'b1111, 0, 0, 0, 1'b1, response);
        if (response !== OKAY)
          fail("PUSH in the first aclk cycle after a core reset refused");
        core_reset_bookkeeping(2, 1'b1, dropped);
        resync_batches(dropped, "core reset while tiles ran");
        check_counters_during_core_reset();
        clear_status(32'h0000_0002);
        enqueue_input(id_d);
        op_shift(OP_M2M, 1, stim32(), stim32(), stim32());
        wait_idle(20000);
        check_state("LOAD and M2M after a core reset while tiles ran");

        // ---- Mid output transfer: L2L J cut after seven beats
        out_mode = OUT_STALL_AT;
        out_stall_at = 7;
        push(new_descriptor(OP_L2L, 1, 0, 0, 0, stim32(), stim32(), stim32()));
        push(new_descriptor(OP_L2L, 2, 0, 0, 0, stim32(), stim32(), stim32()));
        wait (out_beat == 7);
        wait_clk(30);
        @(posedge clk);
        drive_core_reset(1'b0);
        wait_clk(2);
        out_beat = 0;
        out_mode = OUT_ALWAYS;
        wait_clk(20);
        queue_count(kept);
        @(posedge clk);
        drive_core_reset(1'b1);
        core_reset_bookkeeping(kept, 1'b0, dropped);
        resync_batches(dropped, "core reset during an output transfer");
        check_counters_during_core_reset();
        clear_status(32'h0000_0002);
        wait_idle(20000);
        check_state("after a core reset during an output transfer");

        // ---- Idle core resets after odd and even numbers of descriptors: nothing spurious
        for (int k = 0; k < 2; k++) begin
          op_shift(OP_L2L, k, stim32(), stim32(), stim32());
          wait_idle(5000);
          check_state("before an idle core reset");
          clear_status(32'h0000_0008);
          core_reset_idle();
          check_no_activity(300, "idle core reset with CORE_RESET set");
          clear_status(32'h0000_0002);
          check_no_activity(600, "after an idle core reset");
          check_state("after an idle core reset");
        end

        // A whole transfer right after the clear is taken
        for (int a = 0; a < 64; a++)
          stage_tensor_random(3);
        load(0, 0, 64);
        op_shift(OP_M2M, 2, stim32(), stim32(), stim32());
        wait_idle(20000);
        check_state("LOAD right after a core reset");

        // ---- Core resets swept through a translation, its drain and its output
        if (phase == 0) begin
          core_reset_sweep(OP_L2L, 0, 30, 1);
        end else begin
          load_random_particles(0, 200, 12);
          core_reset_sweep(OP_L2P, 5, 30, 131);
        end
      end
    endtask

    // Cycles from the PUSH of a descriptor on an idle engine to its first output beat
    task automatic output_latency(input int op, output int latency);
      longint start;
      longint beats;
      beats = out_beats_total;
      push(new_descriptor(op, 2, 1, 0, 0, stim32(), stim32(), stim32()));
      start = cycle;
      while (out_beats_total == beats)
        @(posedge clk);
      latency = int'(cycle - start);
      wait_idle(20000);
    endtask

    // A core reset a given number of cycles after a PUSH; the descriptor is dropped, or has completed
    task automatic core_reset_at(input int op, input int offset);
      int kept;
      int dropped;
      logic [31:0] status;
      push(new_descriptor(op, 2, offset % 4, 0, 0, stim32(), stim32(), stim32()));
      wait_clk(offset);
      @(posedge clk);
      drive_core_reset(1'b0);
      wait_clk(RESET_LATENCY + 1);
      out_beat = 0;
      wait_clk(8);
      queue_count(kept);
      @(posedge aclk);
      drive_core_reset(1'b1);
      core_reset_bookkeeping(kept, 1'b0, dropped);
      resync_batches(dropped, $sformatf("core reset %0d cycles after a PUSH", offset));
      reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF,
                 $sformatf("COMPLETED after a core reset %0d cycles after a PUSH", offset));
      read_status(status);
      if (status[ST_CORE_RESET] !== 1'b1 || status[10:8] !== 3'(kept))
        fail($sformatf("STATUS %h after a core reset %0d cycles after a PUSH, with %0d queued", status, offset, kept));
      clear_status(32'h0000_0002);
    endtask

    // Core resets at each offset through one descriptor. The next descriptor's output is checked
    // against the model, so a flag that a reset left behind shows there.
    task automatic core_reset_sweep(input int op, input int first, input int last, input int step);
      int latency;
      output_latency(op, latency);
      note($sformatf("%s: first output beat %0d cycles after its PUSH", op_name(op), latency));
      for (int offset = first; offset <= latency + last; offset += step)
        core_reset_at(op, offset);
      push(new_descriptor(op, 2, 0, 0, 0, stim32(), stim32(), stim32()));
      wait_idle(20000);
      check_state($sformatf("%s after core resets at every offset", op_name(op)));
    endtask

    // Counters unchanged and no output while CORE_RESET holds the sequencer
    task automatic check_counters_during_core_reset();
      logic [31:0] status;
      longint beats_before;
      beats_before = out_beats_total;
      wait_clk(200);
      if (out_beats_total != beats_before)
        fail("output beats while CORE_RESET was set");
      reg_expect(REG_BATCHES, 32'(exp_batches), 32'hFFFF_FFFF, "BATCHES while CORE_RESET was set");
      reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, "COMPLETED while CORE_RESET was set");
      read_status(status);
      if (status[ST_CORE_RESET] !== 1'b1)
        fail("CORE_RESET not set after a core reset");
    endtask

    // ==========================================================================
    // Test: reset of aclk alone
    // ==========================================================================

    task automatic axil_reset_pulse(input bit read_first, output logic [31:0] first_status);
      logic [1:0] response;
      @(posedge aclk);
      drive_axil_reset(1'b0);
      axi_quiet();
      repeat (10) @(posedge aclk);
      drive_axil_reset(1'b1);
      for (int l = 0; l < 16; l++)
        scale_shadow[l] = 0;
      exp_completed = 0;
      exp_batches = 0;
      exp_saturated = 1'b0;
      exp_done = 1'b0;
      exp_illegal = 1'b0;

      // An access in the first aclk cycle after the reset
      if (read_first) begin
        axi_read(REG_STATUS, 0, 0, 1'b1, first_status, response);
        if (response !== OKAY)
          fail("read in the first cycle after an aclk reset refused");
      end else begin
        axi_write(REG_SCALE0 + 8'h3C, 32'h0000_002A, 4'b1111, 0, 0, 0, 1'b1, response);
        if (response !== OKAY)
          fail("write in the first cycle after an aclk reset refused");
        scale_shadow[15] = 6'h2A;
        reg_read(REG_STATUS, first_status);
      end
    endtask

    task automatic check_axil_reset_values(input string where);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {where, ": ID"});
      reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, {where, ": IRQ_ENABLE"});
      for (int w = 0; w < 4; w++)
        reg_expect(REG_DESC0 + 8'(4 * w), 32'h0, 32'hFFFF_FFFF, {where, ": DESC"});
      for (int l = 0; l < 15; l++)
        reg_expect(REG_SCALE0 + 8'(4 * l), 32'h0, 32'hFFFF_FFFF, {where, ": SCALE"});
    endtask

    task automatic test_axil_reset();
      logic [31:0] status;
      logic [31:0] data;
      longint batches;
      longint batches_after_reset;
      logic [1:0] response;
      int id_m;
      int id_l;
      for (int phase = 0; phase < 2; phase++) begin
        restart(phase);
        note($sformatf("aclk phase %0d", phase));
        for (int l = 0; l < 16; l++)
          set_scale(l, 17);
        load_random_brick(0, 64, 2);
        wait_idle(5000);

        // ---- Idle aclk resets after odd and even numbers of descriptors
        for (int k = 0; k < 2; k++) begin
          op_shift(OP_L2L, 3, stim32(), stim32(), stim32());
          wait_idle(5000);
          check_state("before an idle aclk reset");
          axil_reset_pulse(k == 0, status);
          if ((status & STATUS_MASK) !== 32'h0000_0000)
            fail($sformatf("STATUS %h after an aclk reset, expected the reset value 0 (interface 8)", status));
          check_axil_reset_values("after an idle aclk reset");
          check_no_activity(900, "after an idle aclk reset");
          check_state("after an idle aclk reset");
          for (int l = 0; l < 16; l++)
            set_scale(l, 17);
        end

        // ---- Mid traffic: M2M running with its output held, L2L and LOAD queued, a read waiting
        set_scale(4, 20);
        out_mode = OUT_HOLD;
        id_m = new_descriptor(OP_M2M, 4, 0, 0, 0, stim32(), stim32(), stim32());
        push(id_m);
        id_l = new_descriptor(OP_L2L, 4, 0, 0, 0, stim32(), stim32(), stim32());
        push(id_l);
        for (int a = 0; a < 8; a++)
          stage_tensor_random(2);
        push(make_load(0, 0, 8));
        read_batches(batches);
        while (batches < exp_batches + 3)
          read_batches(batches);
        read_status(status);
        if (status[10:8] !== 3'd2)
          fail($sformatf("STATUS %h with one running and two queued", status));

        // The held read is cut by the reset
        axi_read_held(REG_STATUS, 6);
        drive_axil_reset(1'b0);
        repeat (10) @(posedge aclk);
        drive_axil_reset(1'b1);
        for (int l = 0; l < 16; l++)
          scale_shadow[l] = 0;
        exp_completed = 0;
        exp_saturated = 1'b0;
        exp_done = 1'b0;
        exp_illegal = 1'b0;
        axi_read(REG_STATUS, 0, 0, 1'b1, status, response);
        if (response !== OKAY)
          fail("read in the first cycle after an aclk reset refused");
        if (status[ST_CORE_RESET] !== 1'b0 || status[10:8] !== 3'd0 || status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h after an aclk reset with a running descriptor, expected BUSY alone (interface 8)",
                         status));
        check_axil_reset_values("after an aclk reset in mid traffic");

        // The queued L2L and LOAD are gone; the M2M finishes with its own shift and is sent
        void'(pend.pop_back());
        void'(pend.pop_back());
        read_batches(batches);
        if (batches > 5)
          fail($sformatf("BATCHES %0d after an aclk reset, expected at most the 5 translations left (interface 8)",
                         batches));
        exp_batches = batches;
        batches_after_reset = batches;
        wait_clk(200);
        out_mode = OUT_ALWAYS;
        wait_outputs(5000);
        read_batches(batches);
        if (batches > 5 || batches < batches_after_reset)
          fail($sformatf("BATCHES %0d after the running M2M finished", batches));
        exp_batches = batches;
        check_no_activity(900, "after the running M2M, with the queue emptied");
        for (int l = 0; l < 16; l++)
          set_scale(l, 17);
        check_state("after an aclk reset in mid traffic");

        // Work goes on
        load_random_brick(0, 8, 2);
        load_random_particles(0, 200, 12);
        op_shift(OP_L2L, 2, stim32(), stim32(), stim32());
        op_particles(OP_L2P, 2, 0);
        wait_idle(20000);
        check_state("work after an aclk reset");
      end
    endtask

    // ==========================================================================
    // ILLEGAL_OP helpers
    // ==========================================================================

    task automatic expect_illegal(input bit expected, input string where);
      logic [31:0] status;
      read_status(status);
      if (status[ST_ILLEGAL_OP] !== expected)
        fail($sformatf("%s: STATUS %h, ILLEGAL_OP %b, expected %b (interface 4.1)", where, status,
                       status[ST_ILLEGAL_OP], expected));
    endtask

    // Poll STATUS until ILLEGAL_OP is set
    task automatic wait_illegal(input int limit, input string where, output logic [31:0] status);
      int n;
      n = 0;
      read_status(status);
      while (status[ST_ILLEGAL_OP] !== 1'b1) begin
        wait_clk(8);
        n += 8;
        if (n > limit)
          fail($sformatf("%s: ILLEGAL_OP not set %0d cycles on, STATUS %h (interface 4.1)", where, n, status));
        read_status(status);
      end
    endtask

    // An undefined descriptor seen to complete leaves the model at once, wherever it stands in the queue
    function automatic void retire_undefined(input int id);
      foreach (pend[k])
        if (pend[k] == id) begin
          pend.delete(k);
          exp_completed = exp_completed + 1;
          exp_done = 1'b1;
          exp_illegal = 1'b1;
          return;
        end
      fail($sformatf("bench: descriptor %0d not pending", id));
    endfunction

    function automatic int new_undefined(input int op);
      return new_descriptor(op, op, op % 4, 0, 0, 0, 0, 0);
    endfunction

    // axil_irq against STATUS and IRQ_ENABLE at a quiet point
    task automatic check_irq(input string where);
      logic [31:0] status;
      logic [31:0] enable;
      read_status(status);
      reg_read(REG_IRQ_ENABLE, enable);
      wait_clk(4);
      if (axil_irq !== |(status[5:1] & enable[5:1]))
        fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h (interface 4.1)", where, axil_irq, status,
                       enable));
    endtask

    // A one-tensor LOAD waiting for its input with an undefined descriptor queued behind it. The input
    // is released at an aclk edge and the caller acts a fixed number of aclk cycles later, so the
    // timing of each trial is the same.
    task automatic hold_behind_load(input int op, output int id_load, output int id_undefined);
      in_pause = 1'b1;
      stage_tensor_random(2);
      id_load = make_load(0, 200, 1);
      enqueue_input(id_load);
      push(id_load);
      id_undefined = new_undefined(op);
      push(id_undefined);
      wait_clk(40);
      @(posedge aclk);
      @(negedge clk);
      in_pause = 1'b0;
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP for every undefined operation code
    // ==========================================================================

    task automatic test_illegal_ops();
      logic [31:0] data;
      logic [1:0] response;
      int id_load;
      int id_undefined;
      int base;
      bit flagged [32];
      int counted [32];
      int seen_clear;
      int seen_set;
      restart(aclk_phase);
      for (int l = 0; l < 16; l++)
        set_scale(l, 16 + l % 4);
      in_gap_percent = 10;
      out_mode = OUT_RANDOM;
      out_percent = 80;
      load_random_brick(0, 64, 2);
      load_random_particles(0, 200, 12);
      wait_idle(20000);
      check_state("LOADs of brick and particles");

      // Legal descriptors that complete at once leave the flag clear
      push(make_load(0, 3, 0));
      push(make_load(1, 3, 300));
      push(make_load(2, 3, 1));
      push(make_load(3, 3, 1));
      wait_idle(5000);
      check_state("LOADs that complete at once");

      // Each undefined code alone, then between operators, then cleared before legal work
      for (int op = 6; op < 16; op++) begin
        clear_status(32'h0000_0028);
        push(new_undefined(op));
        wait_idle(5000);
        check_state($sformatf("OP %0d alone", op));
        clear_status(32'h0000_0020);
        check_state($sformatf("OP %0d cleared", op));
        op_shift(op % 2 ? OP_L2L : OP_M2M, op, stim32(), stim32(), stim32());
        push(new_undefined(op));
        op_particles(op % 2 ? OP_P2M : OP_L2P, op, op % 4);
        wait_idle(10000);
        check_state($sformatf("OP %0d between operators", op));
        clear_status(32'h0000_0020);
        op_shift(OP_L2L, op, stim32(), stim32(), stim32());
        push(make_load(0, 3, 0));
        wait_idle(5000);
        check_state($sformatf("legal descriptors after OP %0d was cleared", op));
      end

      // Four undefined codes queued back to back
      clear_status(32'h0000_0020);
      for (int k = 0; k < 4; k++)
        push_id(new_undefined(12 + k), OKAY, 1'b0);
      wait_idle(5000);
      check_state("four undefined descriptors back to back");

      // The flag is set on the aclk edge at which COMPLETED counts the descriptor. Trials of equal
      // timing read STATUS or COMPLETED at each offset after the input of the LOAD ahead is released.
      in_gap_percent = 0;
      seen_clear = 0;
      seen_set = 0;
      for (int offset = 1; offset < 32; offset++) begin
        for (int pass = 0; pass < 2; pass++) begin
          clear_status(32'h0000_0028);
          base = exp_completed;
          hold_behind_load(6 + offset % 10, id_load, id_undefined);
          repeat (offset) @(posedge aclk);
          axi_read(pass == 0 ? REG_STATUS : REG_COMPLETED, 0, 0, 1'b1, data, response);
          if (response !== OKAY)
            fail("read behind a released LOAD refused");
          if (pass == 0)
            flagged[offset] = data[ST_ILLEGAL_OP];
          else
            counted[offset] = int'(data[15:0]) - base;
          wait_idle(5000);
          check_state("LOAD and undefined descriptor");
        end
        if (counted[offset] < 0 || counted[offset] > 2)
          fail($sformatf("COMPLETED rose by %0d, expected 0 to 2", counted[offset]));
        if (flagged[offset] !== (counted[offset] == 2))
          fail($sformatf("%0d aclk cycles after the release: ILLEGAL_OP %b with %0d of 2 descriptors counted (interface 4.1)",
                         offset, flagged[offset], counted[offset]));
        if (flagged[offset])
          seen_set++;
        else
          seen_clear++;
      end
      note($sformatf("ILLEGAL_OP read clear at %0d offsets and set at %0d", seen_clear, seen_set));
      if (seen_clear == 0 || seen_set == 0)
        fail("bench: the reads did not straddle the completion");
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP in mid traffic
    // ==========================================================================

    task automatic test_illegal_traffic();
      logic [31:0] status;
      longint batches;
      longint beats_before;
      int base;
      int id_load;
      int id_undefined;
      int id_l2l;
      restart(aclk_phase);
      for (int l = 0; l < 16; l++)
        set_scale(l, 18 + l % 5);
      set_scale(1, 22);
      in_gap_percent = 10;
      out_mode = OUT_RANDOM;
      out_percent = 70;

      // Every code between LOAD, M2L, L2L and the particle operators, checked once idle
      load_random_brick(0, 216, 0);
      push(new_undefined(6));
      m2l(1, 64'h6161, 0);
      push(new_undefined(7));
      op_shift(OP_L2L, 2, stim32(), stim32(), stim32());
      push(new_undefined(8));
      load_random_particles(0, 200, 12);
      push(new_undefined(9));
      op_particles(OP_L2P, 3, 1);
      push(new_undefined(10));
      op_particles(OP_P2M, 4, 0);
      op_shift(OP_M2M, 5, stim32(), stim32(), stim32());
      push(new_undefined(11));
      wait_idle(200000);
      check_state("undefined codes between the operators");

      for (int op = 6; op < 16; op++) begin
        // ---- Ahead of a LOAD waiting for its input: set while the engine is busy
        clear_status(32'h0000_0028);
        in_pause = 1'b1;
        id_undefined = new_undefined(op);
        push(id_undefined);
        for (int a = 0; a < 4; a++)
          stage_tensor_random(2);
        id_load = make_load(0, 100, 4);
        enqueue_input(id_load);
        push(id_load);
        wait_illegal(2000, $sformatf("OP %0d ahead of a waiting LOAD", op), status);
        if (status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h: engine idle with a LOAD waiting", status));
        retire_undefined(id_undefined);
        reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, "COMPLETED with a LOAD waiting");

        // ---- Behind the waiting LOAD: not taken, so not flagged, until the LOAD ends
        clear_status(32'h0000_0020);
        id_undefined = new_undefined(op);
        push(id_undefined);
        wait_clk(400);
        expect_illegal(1'b0, $sformatf("OP %0d behind a waiting LOAD", op));
        reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, "COMPLETED behind a waiting LOAD");
        in_pause = 1'b0;
        wait_illegal(4000, $sformatf("OP %0d behind a LOAD", op), status);
        wait_idle(5000);
        check_state($sformatf("OP %0d behind a LOAD", op));

        // ---- Behind an L2L whose output is held: set before the L2L completes
        clear_status(32'h0000_0028);
        out_mode = OUT_HOLD;
        beats_before = out_beats_total;
        base = exp_completed;
        id_l2l = new_descriptor(OP_L2L, op, 0, 0, 0, stim32(), stim32(), stim32());
        push(id_l2l);
        id_undefined = new_undefined(op);
        push(id_undefined);
        wait_illegal(4000, $sformatf("OP %0d behind a held L2L", op), status);
        if (status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h: engine idle with an output held", status));
        retire_undefined(id_undefined);
        reg_expect(REG_COMPLETED, 32'(base + 1), 32'h0000_FFFF, "COMPLETED with the L2L output held");
        if (out_beats_total != beats_before)
          fail("output taken while out_ready was low");
        clear_status(32'h0000_0020);
        out_mode = OUT_RANDOM;
        wait_idle(5000);
        check_state($sformatf("L2L after OP %0d", op));
      end

      // ---- Behind an M2L streaming its classes: set only after its last translation is issued
      clear_status(32'h0000_0028);
      read_batches(batches);
      base = int'(batches);
      m2l(1, 64'h7171, 1);
      id_undefined = new_undefined(15);
      push(id_undefined);
      read_status(status);
      while (status[ST_ILLEGAL_OP] !== 1'b1) begin
        if (status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h: M2L ended without ILLEGAL_OP set (interface 4.1)", status));
        wait_clk(64);
        read_status(status);
      end
      read_batches(batches);
      if (batches < base + OFFSETS)
        fail($sformatf("ILLEGAL_OP set with BATCHES %0d, before the M2L ahead issued its %0d translations", batches,
                       OFFSETS));
      retire_undefined(id_undefined);
      wait_idle(200000);
      check_state("undefined descriptor behind an M2L");
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP clear
    // ==========================================================================

    task automatic test_illegal_clear();
      logic [31:0] status;
      logic [1:0] response;
      int id_load;
      int id_undefined;
      int seen_clear;
      int seen_set;
      restart(aclk_phase);
      push(new_undefined(7));
      wait_idle(5000);
      check_state("undefined descriptor");

      // Writing 0, and 1 to every other bit, leaves it
      reg_write(REG_STATUS, 32'h0000_0000);
      check_state("STATUS written with zero");
      clear_status(32'hFFFF_FFDF);
      check_state("STATUS written with every bit but 5");
      read_status(status);
      if ((status & STATUS_MASK) !== 32'h0000_0020)
        fail($sformatf("STATUS %h, expected ILLEGAL_OP alone", status));

      // A write refused for its strobes leaves it
      axi_write(REG_STATUS, 32'h0000_0020, 4'b1110, 0, 0, 0, 1'b0, response);
      if (response !== SLVERR)
        fail("STATUS write with wstrb 1110 not refused");
      check_state("after a refused clear");

      // Writing 1 clears it, and the next undefined descriptor sets it again
      clear_status(32'h0000_0020);
      check_state("ILLEGAL_OP cleared");
      push(new_undefined(14));
      wait_idle(5000);
      check_state("set again");
      clear_status(32'h0000_0020);
      push(make_load(0, 0, 0));
      wait_idle(5000);
      check_state("a legal descriptor after the clear");

      // A clear swept across the set, with DONE as the reference: DONE is set on the same edge and its
      // set wins over a clear, so both read the same after every trial
      in_gap_percent = 0;
      seen_clear = 0;
      seen_set = 0;
      for (int offset = 1; offset < 32; offset++) begin
        clear_status(32'h0000_0028);
        hold_behind_load(6 + offset % 10, id_load, id_undefined);
        repeat (offset) @(posedge aclk);
        axi_write(REG_STATUS, 32'h0000_0028, 4'b1111, 0, 0, 0, 1'b1, response);
        if (response !== OKAY)
          fail("clear of DONE and ILLEGAL_OP refused");
        wait_idle(5000);
        read_status(status);
        if (status[ST_ILLEGAL_OP] !== status[ST_DONE])
          fail($sformatf("clear %0d aclk cycles after the release: STATUS %h, ILLEGAL_OP differs from DONE (interface 7)",
                         offset, status));
        exp_done = status[ST_DONE];
        exp_illegal = status[ST_ILLEGAL_OP];
        check_state("clear across the set");
        if (status[ST_ILLEGAL_OP])
          seen_set++;
        else
          seen_clear++;
      end
      note($sformatf("ILLEGAL_OP left set by %0d clears and cleared by %0d", seen_set, seen_clear));
      if (seen_clear == 0 || seen_set == 0)
        fail("bench: the clears did not straddle the set");
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP interrupt
    // ==========================================================================

    // Cycles from the PUSH of an undefined descriptor on an idle engine to axil_irq rising
    task automatic irq_latency(input int op, output int latency);
      logic [1:0] response;
      int id;
      longint start;
      id = new_undefined(op);
      for (int w = 0; w < 4; w++)
        reg_write(REG_DESC0 + 8'(4 * w), descs[id].words[w]);
      pend.push_back(id);
      @(posedge aclk);
      start = cycle;
      axi_write(REG_PUSH, stim32(), 4'b1111, 0, 0, 0, 1'b1, response);
      if (response !== OKAY)
        fail("PUSH of an undefined descriptor refused");
      while (irq_rise_cycle < start) begin
        @(posedge clk);
        if (cycle > start + 400)
          fail($sformatf("axil_irq not raised by OP %0d", op));
      end
      latency = int'(irq_rise_cycle - start);
      wait_idle(5000);
    endtask

    // axil_irq for every enable value with the flags as they stand
    task automatic sweep_enables(input string where);
      logic [31:0] status;
      read_status(status);
      for (int enable = 0; enable < 32; enable++) begin
        reg_write(REG_IRQ_ENABLE, 32'(enable << 1) | 32'hFFFF_FFC1);
        wait_clk(4);
        if (axil_irq !== |(status[5:1] & 5'(enable)))
          fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h (interface 4.1)", where, axil_irq, status,
                         enable << 1));
      end
    endtask

    task automatic test_illegal_irq();
      int latency_done;
      int latency_illegal;
      restart(aclk_phase);
      set_scale(1, 0);
      load_random_brick(0, 1, 0);
      wait_idle(5000);

      // Bit 5 alone follows the flag
      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, 32'hFFFF_FFFF, "IRQ_ENABLE bit 5");
      check_irq("enable of ILLEGAL_OP, flag clear");
      if (axil_irq !== 1'b0)
        fail("axil_irq high with ILLEGAL_OP clear");
      push(new_undefined(11));
      wait_idle(5000);
      check_state("undefined descriptor with its enable");
      if (axil_irq !== 1'b1)
        fail("axil_irq low with ILLEGAL_OP set and enabled");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
      check_irq("ILLEGAL_OP set, enable cleared");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
      check_irq("ILLEGAL_OP set, enable set again");
      clear_status(32'h0000_0020);
      check_irq("ILLEGAL_OP cleared");
      if (axil_irq !== 1'b0)
        fail("axil_irq high after ILLEGAL_OP was cleared");

      // Every enable value with ILLEGAL_OP alone, with the flags of release 1.1, and with all of them
      push(new_undefined(12));
      wait_idle(5000);
      clear_status(32'h0000_0008);
      sweep_enables("ILLEGAL_OP alone");
      clear_status(32'h0000_0020);
      op_shift(OP_L2L, 1, 0, 0, 0);
      wait_idle(5000);
      check_state("L2L at shift 0");
      framing_load(1);
      core_reset_idle();
      sweep_enables("flags of release 1.1");
      clear_status(32'h0000_0002);
      push(new_undefined(13));
      wait_idle(5000);
      core_reset_idle();
      sweep_enables("every flag");
      clear_status(32'h0000_001E);
      check_state("flags of release 1.1 cleared");
      sweep_enables("ILLEGAL_OP left alone");

      // The interrupt rises on the same aclk edge for DONE and for ILLEGAL_OP
      clear_status(32'h0000_0028);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
      irq_latency(6, latency_done);
      clear_status(32'h0000_0028);
      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
      irq_latency(15, latency_illegal);
      note($sformatf("axil_irq %0d cycles after the PUSH from DONE, %0d from ILLEGAL_OP", latency_done,
                     latency_illegal));
      if (latency_illegal != latency_done)
        fail("ILLEGAL_OP raised axil_irq on another edge than DONE (interface 4.1)");
      check_state("interrupt latency");
    endtask

    // A one-tensor LOAD whose transfer lacks in_last on its last beat, leaving FRAMING set
    task automatic framing_load(input int address);
      int id;
      stage_tensor_random(2);
      id = make_load(0, address, 1);
      enqueue_input(id);
      foreach (in_queue[k])
        in_queue[k].last = 1'b0;
      push(id);
      wait_input_sent(2000);
      wait_clk(100);
    endtask

    // ==========================================================================
    // Test: register map revision
    // ==========================================================================

    task automatic test_revision();
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] response;
      restart(aclk_phase);
      reg_read(REG_STATUS, status);
      note($sformatf("STATUS %h", status));
      if (status[31:28] !== 4'(REVISION))
        fail($sformatf("STATUS %h: REVISION %0d, expected %0d (interface 4.1)", status, status[31:28], REVISION));
      if (status[27:12] !== 16'h0)
        fail($sformatf("STATUS %h: bits 27:12 not zero", status));
      reg_write(REG_STATUS, 32'hF000_0000);
      reg_expect(REG_STATUS, revision_bits(REVISION), 32'hF000_0000, "REVISION after a write of ones");

      // ID keeps the value of release 1.1, LANES in bits 7:0
      reg_read(REG_ID, data);
      if (data !== ID_VALUE || data[7:0] !== 8'(LANES))
        fail($sformatf("ID %h, expected %h (interface 4.1)", data, ID_VALUE));
      reg_write_resp(REG_ID, 32'h0000_0000, SLVERR);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");

      // Through a core reset and an aclk reset, read in the first cycle after each
      @(posedge clk);
      drive_core_reset(1'b0);
      wait_clk(12);
      @(posedge aclk);
      drive_core_reset(1'b1);
      axi_read(REG_STATUS, 0, 0, 1'b1, data, response);
      if (data[31:28] !== 4'(REVISION) || response !== OKAY)
        fail($sformatf("STATUS %h response %b in the first cycle after a core reset", data, response));
      clear_status(32'h0000_0002);
      axil_reset_pulse(1'b1, status);
      axi_read(REG_ID, 0, 0, 1'b0, data, response);
      if (data !== ID_VALUE || response !== OKAY)
        fail($sformatf("ID %h response %b after an aclk reset", data, response));
      @(posedge aclk);
      drive_axil_reset(1'b0);
      axi_quiet();
      repeat (10) @(posedge aclk);
      drive_axil_reset(1'b1);
      axi_read(REG_STATUS, 0, 0, 1'b1, data, response);
      if (data[31:28] !== 4'(REVISION) || response !== OKAY)
        fail($sformatf("STATUS %h response %b in the first cycle after an aclk reset", data, response));
      check_state("after both resets");
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP through a reset of clk alone
    // ==========================================================================

    task automatic test_illegal_core_reset();
      logic [31:0] status;
      logic [31:0] completed;
      logic [1:0] response;
      int dropped;
      int kept;
      int base;
      int id_a;
      int id_undefined;
      longint taken_base;
      for (int phase = 0; phase < 2; phase++) begin
        restart(phase);
        note($sformatf("aclk phase %0d", phase));
        for (int l = 0; l < 16; l++)
          set_scale(l, 17 + l % 4);
        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
        load_random_brick(0, 64, 2);
        push(new_undefined(6 + phase));
        wait_idle(5000);
        check_state("undefined descriptor before a core reset");

        // ---- Mid traffic: LOAD A cut during its input, M2M and L2L queued behind it
        in_pause = 1'b1;
        for (int a = 0; a < 64; a++)
          stage_tensor_random(2);
        id_a = make_load(0, 0, 64);
        enqueue_input(id_a);
        push(id_a);
        push(new_descriptor(OP_M2M, 1, 0, 0, 0, stim32(), stim32(), stim32()));
        push(new_descriptor(OP_L2L, 2, 0, 0, 0, stim32(), stim32(), stim32()));
        taken_base = in_beats_taken;
        in_pause = 1'b0;
        wait (in_beats_taken >= taken_base + 90);
        @(posedge clk);
        drive_core_reset(1'b0);
        park_input();
        wait_clk(6);

        // During the reset: flag and enable kept, interrupt high
        read_status(status);
        if (status[ST_CORE_RESET] !== 1'b1 || status[ST_ILLEGAL_OP] !== 1'b1 || status[10:8] !== 3'd2)
          fail($sformatf("STATUS %h during a core reset, expected CORE_RESET, ILLEGAL_OP and two queued", status));
        reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, IRQ_MASK, "IRQ_ENABLE during a core reset");
        wait_clk(6);
        if (axil_irq !== 1'b1)
          fail("axil_irq low with ILLEGAL_OP set and enabled during a core reset");

        // An undefined descriptor waits in DESC0 to DESC3 for a PUSH in the first cycle after the reset
        id_undefined = new_undefined(8 + phase);
        for (int w = 0; w < 4; w++)
          reg_write(REG_DESC0 + 8'(4 * w), descs[id_undefined].words[w]);
        wait_clk(10);
        @(posedge aclk);
        drive_core_reset(1'b1);
        pend.push_back(id_undefined);
        axi_write(REG_PUSH, 32'h0, 4'b1111, 0, 0, 0, 1'b1, response);
        if (response !== OKAY)
          fail("PUSH in the first aclk cycle after a core reset refused");
        core_reset_bookkeeping(3, 1'b1, dropped);
        read_status(status);
        if (status[ST_CORE_RESET] !== 1'b1 || status[ST_ILLEGAL_OP] !== 1'b1 || status[10:8] !== 3'd3)
          fail($sformatf("STATUS %h after a core reset, expected CORE_RESET, ILLEGAL_OP and three queued", status));
        reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, IRQ_MASK, "IRQ_ENABLE after a core reset");
        wait_input_sent(3000);
        check_counters_during_core_reset();

        // Cleared while CORE_RESET holds the queue, set again by the undefined descriptor once it runs
        clear_status(32'h0000_0020);
        expect_illegal(1'b0, "ILLEGAL_OP cleared while CORE_RESET holds the queue");
        check_irq("ILLEGAL_OP cleared while CORE_RESET holds the queue");
        clear_status(32'h0000_0002);
        unpark_input();
        wait_idle(20000);
        check_state("undefined descriptor queued across a core reset");
        if (axil_irq !== 1'b1)
          fail("axil_irq low with ILLEGAL_OP set again");

        // ---- Idle core resets after odd and even numbers of undefined descriptors: nothing raised
        for (int k = 0; k < 2; k++) begin
          push(new_undefined(10 + k));
          wait_idle(5000);
          clear_status(32'h0000_0028);
          core_reset_idle();
          check_no_activity(300, "idle core reset with CORE_RESET set");
          expect_illegal(1'b0, "idle core reset");
          clear_status(32'h0000_0002);
          check_no_activity(300, "after an idle core reset");
          check_state("after an idle core reset");
        end

        // ---- Core resets swept across the completion: counted and flagged together or not at all
        for (int offset = 0; offset < 24; offset++) begin
          clear_status(32'h0000_0028);
          base = exp_completed;
          id_undefined = new_undefined(6 + offset % 10);
          push(id_undefined);
          wait_clk(offset);
          @(posedge clk);
          drive_core_reset(1'b0);
          wait_clk(RESET_LATENCY + 9);
          queue_count(kept);
          @(posedge aclk);
          drive_core_reset(1'b1);
          clear_status(32'h0000_0002);
          wait_idle(5000);
          reg_read(REG_COMPLETED, completed);
          read_status(status);
          if (int'(completed[15:0]) == base + 1 && status[ST_ILLEGAL_OP] === 1'b1) begin
            exp_completed = base + 1;
            exp_illegal = 1'b1;
            exp_done = 1'b1;
          end else if (int'(completed[15:0]) == base && status[ST_ILLEGAL_OP] === 1'b0 && kept == 0) begin
            exp_completed = base;
            exp_illegal = 1'b0;
            exp_done = 1'b0;
          end else begin
            fail($sformatf("core reset %0d cycles after a PUSH: COMPLETED %0d from %0d, STATUS %h, %0d queued (spec 13.2)",
                           offset, completed[15:0], base, status, kept));
          end
          check_state($sformatf("core reset %0d cycles after a PUSH", offset));
        end
      end
    endtask

    // ==========================================================================
    // Test: ILLEGAL_OP through a reset of aclk alone
    // ==========================================================================

    // aclk reset alone, then IRQ_ENABLE written with bit 5 in the first cycle after it
    task automatic axil_reset_enable();
      logic [1:0] response;
      @(posedge aclk);
      drive_axil_reset(1'b0);
      axi_quiet();
      repeat (10) @(posedge aclk);
      drive_axil_reset(1'b1);
      for (int l = 0; l < 16; l++)
        scale_shadow[l] = 0;
      exp_completed = 0;
      exp_batches = 0;
      exp_saturated = 1'b0;
      exp_done = 1'b0;
      exp_illegal = 1'b0;
      axi_write(REG_IRQ_ENABLE, 32'h0000_0020, 4'b1111, 0, 0, 0, 1'b1, response);
      if (response !== OKAY)
        fail("IRQ_ENABLE write in the first cycle after an aclk reset refused");
      reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, 32'hFFFF_FFFF, "IRQ_ENABLE written in the first cycle");
    endtask

    task automatic test_illegal_axil_reset();
      logic [31:0] status;
      logic [31:0] completed;
      logic [1:0] response;
      longint batches;
      int id_m;
      int id_undefined;
      for (int phase = 0; phase < 2; phase++) begin
        restart(phase);
        note($sformatf("aclk phase %0d", phase));
        for (int l = 0; l < 16; l++)
          set_scale(l, 17);
        load_random_brick(0, 64, 2);
        wait_idle(5000);

        // ---- Idle aclk resets after odd and even numbers of undefined descriptors: flag and enable cleared
        for (int k = 0; k < 2; k++) begin
          reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
          push(new_undefined(6 + k));
          wait_idle(5000);
          check_state("before an idle aclk reset");
          if (axil_irq !== 1'b1)
            fail("axil_irq low with ILLEGAL_OP set and enabled");
          axil_reset_pulse(k == 0, status);
          if ((status & STATUS_MASK) !== 32'h0000_0000)
            fail($sformatf("STATUS %h after an aclk reset, expected 0 (interface 8)", status));
          check_axil_reset_values("after an idle aclk reset");
          check_no_activity(600, "after an idle aclk reset");
          check_state("after an idle aclk reset");
          if (axil_irq !== 1'b0)
            fail("axil_irq high after an aclk reset");
          for (int l = 0; l < 16; l++)
            set_scale(l, 17);
        end

        // ---- Mid traffic: M2M running with its output held, L2L and an undefined descriptor queued
        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
        push(new_undefined(8));
        wait_idle(5000);
        out_mode = OUT_HOLD;
        id_m = new_descriptor(OP_M2M, 4, 0, 0, 0, stim32(), stim32(), stim32());
        push(id_m);
        push(new_descriptor(OP_L2L, 4, 0, 0, 0, stim32(), stim32(), stim32()));
        push(new_undefined(9));
        read_batches(batches);
        while (batches < exp_batches + 3)
          read_batches(batches);
        read_status(status);
        if (status[10:8] !== 3'd2 || status[ST_ILLEGAL_OP] !== 1'b1)
          fail($sformatf("STATUS %h with one running and two queued, ILLEGAL_OP set", status));
        @(posedge aclk);
        drive_axil_reset(1'b0);
        axi_quiet();
        repeat (10) @(posedge aclk);
        drive_axil_reset(1'b1);
        for (int l = 0; l < 16; l++)
          scale_shadow[l] = 0;
        exp_completed = 0;
        exp_saturated = 1'b0;
        exp_done = 1'b0;
        exp_illegal = 1'b0;
        axi_read(REG_STATUS, 0, 0, 1'b1, status, response);
        if (response !== OKAY)
          fail("read in the first cycle after an aclk reset refused");
        if (status[ST_ILLEGAL_OP] !== 1'b0 || status[10:8] !== 3'd0 || status[ST_BUSY] !== 1'b1)
          fail($sformatf("STATUS %h after an aclk reset with a running M2M, expected BUSY alone (interface 8)",
                         status));
        check_axil_reset_values("after an aclk reset in mid traffic");
        if (axil_irq !== 1'b0)
          fail("axil_irq high after an aclk reset in mid traffic");

        // The queued L2L and undefined descriptor are gone; the M2M is sent
        void'(pend.pop_back());
        void'(pend.pop_back());
        read_batches(batches);
        exp_batches = batches;
        wait_clk(200);
        out_mode = OUT_ALWAYS;
        wait_outputs(5000);
        read_batches(batches);
        exp_batches = batches;
        check_no_activity(600, "after the running M2M, with the queue emptied");
        for (int l = 0; l < 16; l++)
          set_scale(l, 17);
        check_state("after an aclk reset in mid traffic");

        // An undefined descriptor after the reset is flagged and counted
        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
        push(new_undefined(10));
        wait_idle(5000);
        check_state("undefined descriptor after an aclk reset");
        if (axil_irq !== 1'b1)
          fail("axil_irq low with ILLEGAL_OP set after an aclk reset");

        // ---- aclk resets swept across the completion: never counted or flagged, and the next one is
        for (int offset = 0; offset < 16; offset++) begin
          clear_status(32'h0000_0028);
          id_undefined = new_undefined(6 + offset % 10);
          push(id_undefined);
          wait_clk(offset);
          axil_reset_enable();
          void'(pend.pop_back());
          reg_read(REG_COMPLETED, completed);
          read_status(status);
          if (completed[15:0] !== 16'd0 || (status & STATUS_MASK) !== 32'h0)
            fail($sformatf("aclk reset %0d cycles after a PUSH: COMPLETED %0d, STATUS %h, expected 0 (spec 13.2)",
                           offset, completed[15:0], status));
          push(new_undefined(15 - offset % 10));
          wait_idle(5000);
          check_state($sformatf("undefined descriptor after an aclk reset %0d cycles after a PUSH", offset));
          if (axil_irq !== 1'b1)
            fail("axil_irq low with ILLEGAL_OP set and enabled in the first cycle");
        end
      end
    endtask


    // ==========================================================================
    // Test: traceless coefficients of the generator
    // ==========================================================================
    // Directed cases whose results follow from interface section 2.4 by hand, written out in full

    int expected_result [8][25];
    string first_miss;

    // Result j of tile t in the last transfer: component j, or for L2P particle j
    function automatic int transfer_result(input int t, input int j);
      int w;
      w = 5 * t + j / 5;
      return sext24(last_transfer[w / 2][128 * (w % 2) + 24 * (j % 5) +: 24]);
    endfunction

    function automatic void expect_zero();
      for (int t = 0; t < tile_count; t++)
        for (int j = 0; j < component_count; j++)
          expected_result[t][j] = 0;
    endfunction

    function automatic void expect_tile(input int t, input int values [25]);
      for (int j = 0; j < component_count; j++)
        expected_result[t][j] = values[j];
    endfunction

    function automatic void check_expected(input string what, input string rule);
      int mismatches;
      int got;
      mismatches = 0;
      for (int t = 0; t < tile_count; t++)
        for (int j = 0; j < component_count; j++) begin
          got = transfer_result(t, j);
          if (got != expected_result[t][j]) begin
            if (mismatches == 0)
              first_miss = $sformatf("tile %0d result %0d is %0d, expected %0d", t, j, got, expected_result[t][j]);
            if (mismatches < 16)
              note($sformatf("%s: tile %0d result %0d is %0d, expected %0d", what, t, j, got, expected_result[t][j]));
            mismatches++;
          end
        end
      if (mismatches != 0)
        fail($sformatf("%s: %0d results differ, first %s (%s)", what, mismatches, first_miss, rule));
    endfunction

    // Charges on the z axis: component 4 is q (x^2 - z^2) / 2 and component 6 q (y^2 - z^2) / 2. At
    // shift 0 component 0, q x 65536, saturates, and in cell 1 the -z^3 / 6 of components 13 and 15
    // rounds to -1 for the charge at 384000 and to zero for the one at 128000.
    task automatic test_traceless_p2m();
      restart(aclk_phase);
      set_scale(0, 0);
      out_mode = OUT_ALWAYS;
      for (int p = 0; p < 200; p++)
        case (p)
          0:       stage_particle(0, 0, 256000, 2000);
          25:      stage_particle(0, 0, 384000, 1000);
          26:      stage_particle(0, 0, 128000, 1000);
          default: stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), 0);
        endcase
      load(1, 0, 200);
      op_particles(OP_P2M, 0, 0);
      wait_idle(20000);
      expect_zero();
      expect_tile(0, '{8388607, 0, 0, 4000000, -62000, 0, -62000, 0, 0, 0, 0, 0, 0,
                       0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
      expect_tile(1, '{8388607, 0, 0, 4000000, -77000, 0, -77000, 0, 0, 0, 0, 0, 0,
                       -1000, 0, -1000, 0, 0, 0, 0, 0, 0, 0, 0, 0});
      check_expected("P2M of charges on the z axis", "traceless moments, interface 2 and 2.4");
      check_state("traceless P2M");
    endtask

    // The local (x^2 - z^2) / 2, 65536 in component 4, at (0, 0, 1/2), (1/2, 0, 0) and (0, 1/2, 0):
    // potential -1/8, 1/8 and 0, field (0, 0, -1/2), (1/2, 0, 0) and 0
    task automatic test_traceless_l2p();
      restart(aclk_phase);
      set_scale(3, 16);
      out_mode = OUT_ALWAYS;
      for (int a = 0; a < 8; a++)
        for (int c = 0; c < component_count; c++)
          stage.push_back((a == 0 && c == 4) ? 65536 : 0);
      load(0, 0, 8);
      for (int p = 0; p < 200; p++)
        case (p)
          0:       stage_particle(0, 0, 4194304, 0);
          1:       stage_particle(4194304, 0, 0, 0);
          2:       stage_particle(0, 4194304, 0, 0);
          default: stage_particle(p < 25 ? 0 : stim_signed(24), p < 25 ? 0 : stim_signed(24),
                                  p < 25 ? 0 : stim_signed(24), stim_signed(24));
        endcase
      load(1, 0, 200);
      for (int pass = 0; pass < 4; pass++) begin
        op_particles(OP_L2P, 3, pass);
        wait_idle(20000);
        expect_zero();
        case (pass)
          0: begin
            expected_result[0][0] = -8192;
            expected_result[0][1] = 8192;
          end
          1: expected_result[0][1] = 32768;
          3: expected_result[0][0] = -32768;
          default: ;
        endcase
        check_expected($sformatf("L2P pass %0d of the local (x^2 - z^2) / 2", pass),
                       "traceless polynomials and their gradients, interface 2 and 2.4");
      end
      check_state("traceless L2P");
    endtask

    // The same local shifted by d = (0, 0, 1/4): potential -d^2 / 2 = -1/32 and z field -d = -1/4,
    // with the z field of tiles 4 to 7 reflected
    task automatic test_traceless_l2l();
      restart(aclk_phase);
      set_scale(4, 16);
      out_mode = OUT_ALWAYS;
      for (int c = 0; c < component_count; c++)
        stage.push_back(c == 4 ? 65536 : 0);
      load(0, 0, 1);
      op_shift(OP_L2L, 4, 0, 0, 2097152);
      wait_idle(20000);
      for (int t = 0; t < tile_count; t++)
        expect_tile(t, '{-2048, 0, 0, t < 4 ? -16384 : 16384, 65536, 0, 0, 0, 0, 0, 0, 0, 0,
                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
      check_expected("L2L of the local (x^2 - z^2) / 2 by (0, 0, 1/4)", "exact traceless shift, interface 2 and 2.4");
      check_state("traceless L2L");
    endtask

    // A charge of 65536 at the centre of child 0 of parent 0 and of child 4 of parent 1, shifted by
    // d = (0, 0, 1/4): each parent holds the moments of a charge at (0, 0, 1/4) or (0, 0, -1/4).
    // Component 4 is -q h^2 / 2 = -2048 exactly, and -q h^3 / 6 and q h^4 / 24 round to 171 and 11.
    task automatic test_traceless_m2m();
      restart(aclk_phase);
      set_scale(5, 16);
      out_mode = OUT_ALWAYS;
      for (int a = 0; a < 64; a++)
        for (int c = 0; c < component_count; c++)
          stage.push_back((c == 0 && (a == 0 || a == 12)) ? 65536 : 0);
      load(0, 0, 64);
      op_shift(OP_M2M, 5, 0, 0, 2097152);
      wait_idle(20000);
      expect_zero();
      expect_tile(0, '{65536, 0, 0, 16384, -2048, 0, -2048, 0, 0, 0, 0, 0, 0,
                       -171, 0, -171, 11, 0, 22, 0, 11, 0, 0, 0, 0});
      expect_tile(1, '{65536, 0, 0, -16384, -2048, 0, -2048, 0, 0, 0, 0, 0, 0,
                       171, 0, 171, 11, 0, 22, 0, 11, 0, 0, 0, 0});
      check_expected("M2M of a charge at the child centre by (0, 0, 1/4)", "exact traceless shift, interface 2 and 2.4");
      check_state("traceless M2M");
    endtask

    // ==========================================================================
    // Test: P2M, M2L and L2P against the direct sum
    // ==========================================================================
    // Three charges in one source cell, an M2L target set whose brick holds only their multipole, and
    // L2P at three particles of every target cell, against the potential and field of the charges summed
    // directly. The tolerance adds two bounds.
    //
    // Truncation: the term of degree n in the source position and m in the target position is at most
    // C(n + m, n) a^n b^m / R^(n + m + 1) per unit charge, since a symmetric form of 1/r takes its
    // largest value on equal unit vectors, where it is a Legendre polynomial. With a and b the
    // distances from the two centres and R the distance between them, the terms with n or m above 4
    // sum to 1 / (1 - s) less the kept ones, s = (a + b) / R. The field sums (n + m + 1) C(n + m, n)
    // over degree m in the target position, to 1 / (1 - s)^2.
    //
    // Fixed point: a generator coefficient is within 8 LSB of its real value (0.5 for the position,
    // up to 1.5 for a power, 0.5 for each rounded product, over the terms of interface 2.4), a store
    // coefficient within 0.5, and each write-back adds 0.5. These carry through the three sums.

    localparam int  CHAIN_P2M_LEVEL = 1;
    localparam int  CHAIN_M2L_LEVEL = 2;
    localparam int  CHAIN_L2P_LEVEL = 3;
    localparam int  CHAIN_P2M_SHIFT = 8;
    localparam int  CHAIN_M2L_SHIFT = 16;
    localparam int  CHAIN_L2P_SHIFT = 16;
    localparam int  CHAIN_BRICK     = 89;
    localparam real GENERATOR_ERROR = 8.0;

    // Sources in Q1.23 with their charges, targets in Q1.23
    int chain_source [3][4] = '{'{2516582, -1677722, 2936013, 10000},
                                '{-2097152, 2516582, -2516582, 9000},
                                '{838861, 2097152, -3355443, 7000}};
    int chain_target [3][3] = '{'{2936013, 2097152, -2516582},
                                '{-2516582, -2936013, 2516582},
                                '{419430, -838861, 3774874}};

    function automatic real real_monomial(input int a, input int b, input int c, input real x, input real y,
                                          input real z);
      if (a < 0 || b < 0 || c < 0)
        return 0.0;
      return power(x, a) * power(y, b) * power(z, c) / (factorial(a) * factorial(b) * factorial(c));
    endfunction

    // g(alpha(t), delta) of interface 2 in real arithmetic
    function automatic real real_coefficient(input int t, input int dx, input int dy, input int dz, input real x,
                                             input real y, input real z);
      int a;
      int b;
      int c;
      real value;
      a = ALPHA_X[t] - dx;
      b = ALPHA_Y[t] - dy;
      c = ALPHA_Z[t] - dz;
      value = real_monomial(a, b, c, x, y, z) - real_monomial(a - 2, b, c + 2, x, y, z)
              - real_monomial(a, b - 2, c + 2, x, y, z);
      if ((a == 4 && b == 0) || (a == 0 && b == 4))
        value += real_monomial(0, 0, c + 4, x, y, z);
      else if (a == 2 && b == 2)
        value += 2.0 * real_monomial(0, 0, c + 4, x, y, z);
      return value;
    endfunction

    function automatic real binomial(input int n, input int k);
      return factorial(n) / (factorial(k) * factorial(n - k));
    endfunction

    function automatic real truncation_potential(input real alpha, input real beta);
      real kept;
      kept = 0.0;
      for (int n = 0; n <= 4; n++)
        for (int m = 0; m <= 4; m++)
          kept += binomial(n + m, n) * power(alpha, n) * power(beta, m);
      return 1.0 / (1.0 - alpha - beta) - kept;
    endfunction

    function automatic real truncation_field(input real alpha, input real beta);
      real kept;
      kept = 0.0;
      for (int n = 0; n <= 4; n++)
        for (int m = 0; m <= 3; m++)
          kept += (n + m + 1) * binomial(n + m, n) * power(alpha, n) * power(beta, m);
      return 1.0 / ((1.0 - alpha - beta) * (1.0 - alpha - beta)) - kept;
    endfunction

    task automatic test_traceless_chain();
      int  id;
      int  multipole [25];
      int  locals [8][25];
      int  results [4][8][3];
      real charge_sum;
      real source_radius;
      real multipole_error;
      real local_error [25];
      real separation [3];
      real target [3];
      real distance;
      real target_radius;
      real scale;
      real direct;
      real offset [3];
      real span;
      real truncation;
      real fixed_point;
      real error;
      real worst;
      int  misses;
      string quantity;

      restart(aclk_phase);
      set_scale(CHAIN_P2M_LEVEL, CHAIN_P2M_SHIFT);
      set_scale(CHAIN_M2L_LEVEL, CHAIN_M2L_SHIFT);
      set_scale(CHAIN_L2P_LEVEL, CHAIN_L2P_SHIFT);
      in_gap_percent = 0;
      out_mode = OUT_ALWAYS;

      // P2M of the sources in cell 0
      for (int p = 0; p < 200; p++)
        if (p < 3)
          stage_particle(chain_source[p][0], chain_source[p][1], chain_source[p][2], chain_source[p][3]);
        else
          stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), 0);
      load(1, 0, 200);
      op_particles(OP_P2M, CHAIN_P2M_LEVEL, 0);
      wait_idle(20000);
      for (int j = 0; j < component_count; j++)
        multipole[j] = transfer_result(0, j);
      for (int t = 1; t < tile_count; t++)
        for (int j = 0; j < component_count; j++)
          if (transfer_result(t, j) != 0)
            fail($sformatf("chain: P2M of cell %0d, which holds no charge, gave %0d in component %0d", t,
                           transfer_result(t, j), j));

      // M2L with that multipole alone, at brick position (5, 2, 2)
      for (int a = 0; a < 216; a++)
        for (int c = 0; c < component_count; c++)
          stage.push_back(a == CHAIN_BRICK ? multipole[c] : 0);
      load(0, 0, 216);
      id = make_m2l(CHAIN_M2L_LEVEL, 0, CLASSES_PHYSICAL);
      enqueue_input(id);
      push(id);
      wait_idle(30000 * STEPS);
      for (int t = 0; t < tile_count; t++)
        for (int j = 0; j < component_count; j++)
          locals[t][j] = transfer_result(t, j);

      // Locals into brick 0 to 7, targets into every cell, then the potential and the field
      for (int t = 0; t < tile_count; t++)
        for (int j = 0; j < component_count; j++)
          stage.push_back(locals[t][j]);
      load(0, 0, 8);
      for (int p = 0; p < 200; p++)
        if (p % 25 < 3)
          stage_particle(chain_target[p % 25][0], chain_target[p % 25][1], chain_target[p % 25][2], 0);
        else
          stage_particle(stim_signed(24), stim_signed(24), stim_signed(24), 0);
      load(1, 0, 200);
      for (int pass = 0; pass < 4; pass++) begin
        op_particles(OP_L2P, CHAIN_L2P_LEVEL, pass);
        wait_idle(20000);
        for (int t = 0; t < tile_count; t++)
          for (int k = 0; k < 3; k++)
            results[pass][t][k] = transfer_result(t, k);
      end

      // Against the direct sum
      scale = power(2.0, 32 - CHAIN_P2M_SHIFT - CHAIN_M2L_SHIFT - CHAIN_L2P_SHIFT + physical_exponent);
      charge_sum = 0.0;
      source_radius = 0.0;
      for (int p = 0; p < 3; p++) begin
        charge_sum += (chain_source[p][3] < 0) ? -chain_source[p][3] : chain_source[p][3];
        for (int k = 0; k < 3; k++)
          offset[k] = chain_source[p][k] / 8388608.0;
        span = $sqrt(offset[0] * offset[0] + offset[1] * offset[1] + offset[2] * offset[2]);
        if (span > source_radius)
          source_radius = span;
      end
      multipole_error = 0.5 + charge_sum * GENERATOR_ERROR / power(2.0, CHAIN_P2M_SHIFT);
      worst = 0.0;
      misses = 0;
      for (int t = 0; t < tile_count; t++) begin
        separation[0] = 2.0 * (3 - t % 2);
        separation[1] = -2.0 * ((t / 2) % 2);
        separation[2] = -2.0 * (t / 4);
        distance = $sqrt(separation[0] * separation[0] + separation[1] * separation[1]
                         + separation[2] * separation[2]);
        taylor_at(separation[0], separation[1], separation[2]);
        for (int j = 0; j < component_count; j++) begin
          local_error[j] = 0.0;
          for (int i = 0; i < component_count; i++)
            local_error[j] += 0.5 * ((multipole[i] < 0) ? -multipole[i] : multipole[i])
                              + magnitude(local_coefficient(j, i)) * power(2.0, physical_exponent) * multipole_error;
          local_error[j] = 0.5 + local_error[j] / power(2.0, CHAIN_M2L_SHIFT);
        end
        for (int k = 0; k < 3; k++) begin
          for (int axis = 0; axis < 3; axis++)
            target[axis] = chain_target[k][axis] / 8388608.0;
          target_radius = $sqrt(target[0] * target[0] + target[1] * target[1] + target[2] * target[2]);
          for (int pass = 0; pass < 4; pass++) begin
            direct = 0.0;
            for (int p = 0; p < 3; p++) begin
              for (int axis = 0; axis < 3; axis++)
                offset[axis] = target[axis] - separation[axis] - chain_source[p][axis] / 8388608.0;
              span = $sqrt(offset[0] * offset[0] + offset[1] * offset[1] + offset[2] * offset[2]);
              if (pass == 0)
                direct += chain_source[p][3] / span;
              else
                direct -= chain_source[p][3] * offset[pass - 1] / (span * span * span);
            end
            if (pass == 0)
              truncation = charge_sum / distance * truncation_potential(source_radius / distance,
                                                                        target_radius / distance);
            else
              truncation = charge_sum / (distance * distance) * truncation_field(source_radius / distance,
                                                                                 target_radius / distance);
            fixed_point = 0.0;
            for (int i = 0; i < component_count; i++)
              fixed_point += GENERATOR_ERROR * ((locals[t][i] < 0) ? -locals[t][i] : locals[t][i])
                             + 65536.0 * magnitude(real_coefficient(i, pass == 1, pass == 2, pass == 3, target[0],
                                                               target[1], target[2])) * local_error[i];
            fixed_point = 0.5 + fixed_point / power(2.0, CHAIN_L2P_SHIFT);
            error = results[pass][t][k] - direct * scale;
            if (magnitude(error) / (truncation * scale + fixed_point) > worst)
              worst = magnitude(error) / (truncation * scale + fixed_point);
            if (magnitude(error) > truncation * scale + fixed_point) begin
              case (pass)
                0: quantity = "potential";
                1: quantity = "field x";
                2: quantity = "field y";
                default: quantity = "field z";
              endcase
              if (misses == 0)
                first_miss = $sformatf("tile %0d target %0d %s %0d, direct sum %0.1f, error %0.1f, tolerance %0.1f",
                                       t, k, quantity, results[pass][t][k], direct * scale, error,
                                       truncation * scale + fixed_point);
              note($sformatf("chain: tile %0d target %0d %s: %0d, direct sum %0.1f, error %0.1f above the tolerance %0.1f (truncation %0.1f, fixed point %0.1f)",
                             t, k, quantity, results[pass][t][k], direct * scale, error,
                             truncation * scale + fixed_point, truncation * scale, fixed_point));
              misses++;
            end
          end
        end
      end
      note($sformatf("chain: store exponent %0d, largest error %0.3f of its tolerance", physical_exponent, worst));
      if (misses != 0)
        fail($sformatf("P2M, M2L and L2P against the direct sum: %0d of 96 results outside the tolerance, first %s",
                       misses, first_miss));
      check_state("P2M, M2L and L2P chain");
    endtask

    // Every traceless sequence in one run, since the sign-off takes at most twelve runs of a bench
    task automatic test_traceless();
      test_traceless_p2m();
      test_traceless_l2p();
      test_traceless_l2l();
      test_traceless_m2m();
      test_traceless_chain();
    endtask

    // ==========================================================================
    // Test: output stream rate
    // ==========================================================================

    task automatic wait_output_valid(input int limit);
      int n;
      n = 0;
      while (!s_out_valid) begin
        @(posedge clk);
        n++;
        if (n > limit)
          fail($sformatf("no output beat offered in %0d cycles", limit));
      end
    endtask

    // Cycles between the beats of the last transfer; a miss is counted and the sequence goes on. The
    // count is cleared by a function because the compiled bench carried a zero written in the
    // sequence itself past the calls that count.
    function automatic void clear_misses();
      misses_seen = 0;
    endfunction

    function automatic void count_miss(input string message);
      note(message);
      if (misses_seen == 0)
        first_failure = message;
      misses_seen++;
    endfunction

    // Gaps must equal the spacing, or with at_most set not exceed it
    task automatic check_beat_spacing(input string what, input int spacing, input bit at_most = 1'b0);
      string gaps;
      string rate;
      bit uneven;
      longint gap;
      gaps = "";
      uneven = 1'b0;
      for (int b = 1; b < 20; b++) begin
        gap = out_beat_cycle[b] - out_beat_cycle[b - 1];
        gaps = {gaps, $sformatf(" %0d", gap)};
        if (gap > spacing || (gap < spacing && !at_most))
          uneven = 1'b1;
      end
      if (spacing == 1)
        rate = "one a cycle from the lout ring";
      else if (at_most)
        rate = "at least one every two cycles from presult";
      else
        rate = "one every two cycles from presult";
      if (uneven)
        count_miss($sformatf("%s: beats taken over %0d cycles, first to last, with gaps%s; expected %s (spec 4.4)",
                             what, out_beat_cycle[19] - out_beat_cycle[0] + 1, gaps, rate));
      else
        note($sformatf("%s: beats taken over %0d cycles", what, out_beat_cycle[19] - out_beat_cycle[0] + 1));
    endtask

    task automatic held_output(input int cycles);
      wait_output_valid(20000);
      wait_clk(cycles);
      out_mode = OUT_ALWAYS;
    endtask

    task automatic test_output_rate();
      clear_misses();
      restart(aclk_phase);
      set_scale(3, 20);
      set_scale(4, 20);
      in_gap_percent = 0;
      out_mode = OUT_ALWAYS;
      load_random_brick(0, 8, 2);
      load_random_particles(0, 200, 12);
      wait_idle(20000);

      // From the lout ring
      op_shift(OP_L2L, 4, stim_signed(24), stim_signed(24), stim_signed(24));
      wait_idle(20000);
      check_beat_spacing("L2L with out_ready high", 1);
      out_mode = OUT_HOLD;
      op_shift(OP_L2L, 4, stim_signed(24), stim_signed(24), stim_signed(24));
      held_output(500);
      wait_idle(20000);
      check_beat_spacing("L2L with out_ready low for 500 cycles after out_valid rose", 1);

      // From presult. A beat that waited may have the next one ready behind it, so after a stall only the
      // rate is held.
      op_particles(OP_L2P, 3, 0);
      wait_idle(20000);
      check_beat_spacing("L2P with out_ready high", 2);
      out_mode = OUT_HOLD;
      op_particles(OP_L2P, 3, 3);
      held_output(500);
      wait_idle(20000);
      check_beat_spacing("L2P with out_ready low for 500 cycles after out_valid rose", 2, 1'b1);
      check_state("output rate");
      if (misses_seen != 0)
        fail($sformatf("%0d of 4 transfers at the wrong rate, first %s", misses_seen, first_failure));
    endtask

    // ==========================================================================
    // Test: BUSY until a descriptor completes
    // ==========================================================================
    // STATUS is read back to back from the PUSH of the only descriptor until it shows the completion.
    // Every read must show BUSY, or else DONE (and ILLEGAL_OP for an undefined operation), and the
    // COMPLETED read after it must have counted the descriptor.

    localparam int BUSY_UNDEFINED  = 0;
    localparam int BUSY_EMPTY_LOAD = 1;
    localparam int BUSY_PDATA_LOAD = 2;
    localparam int BUSY_L2L        = 3;
    localparam int BUSY_P2M        = 4;

    task automatic busy_case(input int kind, input int phase, input int delay, input int skew);
      int id;
      int misses_before;
      bit undefined;
      bit shown;
      logic [31:0] completed;
      logic [31:0] status;
      string what;
      restart(phase, 1'b1);
      set_scale(2, 20);
      out_mode = OUT_ALWAYS;
      if (kind == BUSY_L2L)
        load_random_brick(0, 1, 2);
      if (kind == BUSY_P2M)
        load_random_particles(0, 200, 12);
      wait_idle(20000);
      clear_status(32'h0000_003C);
      reg_read(REG_COMPLETED, completed);

      undefined = 1'b0;
      case (kind)
        BUSY_UNDEFINED: begin
          id = new_descriptor(10, 0, 0, 0, 0, 0, 0, 0);
          for (int w = 0; w < 4; w++)
            descs[id].words[w] = (w == 0) ? 32'h0000_000A : 32'h0;
          undefined = 1'b1;
          what = "OP 10";
        end
        BUSY_EMPTY_LOAD: begin
          id = make_load(1, 0, 0);
          what = "empty LOAD";
        end
        BUSY_PDATA_LOAD: begin
          for (int p = 0; p < 6; p++)
            stage_particle_random(12);
          id = make_load(1, 0, 6);
          in_pause = 1'b1;
          enqueue_input(id);
          what = "pdata LOAD";
        end
        BUSY_L2L: begin
          id = new_descriptor(OP_L2L, 2, 0, 0, 0, stim_signed(24), stim_signed(24), stim_signed(24));
          what = "L2L";
        end
        default: begin
          id = new_descriptor(OP_P2M, 2, 0, 0, 0, 0, 0, 0);
          what = "P2M";
        end
      endcase
      if (kind == BUSY_PDATA_LOAD)
        what = $sformatf("%s with its input held %0d cycles more", what, skew);
      else if (kind != BUSY_UNDEFINED && kind != BUSY_EMPTY_LOAD)
        what = $sformatf("%s with its output held %0d cycles more", what, skew);
      what = $sformatf("%s at aclk phase %0d, reads from %0d aclk cycles after the PUSH's response", what, phase,
                       delay);
      for (int w = 0; w < 4; w++)
        reg_write(REG_DESC0 + 8'(4 * w), descs[id].words[w]);
      pend.push_back(id);

      // The completion moves with the release of the input beats or of the output
      if (kind == BUSY_PDATA_LOAD)
        release_input_after = 60 + skew;
      if (kind == BUSY_L2L || kind == BUSY_P2M) begin
        out_mode = OUT_HOLD;
        release_output_after = 16 + skew;
      end
      axi_push_poll(delay, 2000 * STEPS);
      if (poll_push_response !== OKAY)
        fail($sformatf("%s: PUSH response %b", what, poll_push_response));

      misses_before = misses_seen;
      foreach (poll_data[k]) begin
        if (misses_seen != misses_before)
          break;
        if (poll_response[k] !== OKAY)
          fail($sformatf("%s: read %0d of %h: response %b", what, k, poll_address[k], poll_response[k]));
        if (poll_address[k] == REG_STATUS) begin
          status = poll_data[k];
          shown = status[ST_DONE] === 1'b1 && (!undefined || status[ST_ILLEGAL_OP] === 1'b1);
          if (status[ST_BUSY] !== 1'b1 && !shown)
            count_miss($sformatf("%s: STATUS read %0d, address taken %0d aclk (%0d clk) cycles after the PUSH's B handshake, returned %h (BUSY 0, DONE %b, ILLEGAL_OP %b), neither busy nor complete (interface 4.1)",
                                 what, k, poll_edge[k], 2 * poll_edge[k], status, status[ST_DONE],
                                 status[ST_ILLEGAL_OP]));
          if (undefined && status[ST_DONE] !== status[ST_ILLEGAL_OP])
            count_miss($sformatf("%s: STATUS read %0d returned %h, DONE and ILLEGAL_OP apart (interface 4.1)", what,
                                 k, status));
          if (!undefined && status[ST_ILLEGAL_OP] !== 1'b0)
            count_miss($sformatf("%s: STATUS read %0d returned %h, ILLEGAL_OP set (interface 4.1)", what, k,
                                 status));
        end else if (poll_data[k][15:0] !== completed[15:0] + 16'd1) begin
          count_miss($sformatf("%s: COMPLETED %0d after STATUS showed DONE, expected %0d (interface 4.1)", what,
                               poll_data[k][15:0], completed[15:0] + 16'd1));
        end
      end
      wait_idle(20000);
      check_state(what);
    endtask

    task automatic test_busy();
      int cases;
      clear_misses();
      cases = 0;
      for (int kind = BUSY_UNDEFINED; kind <= BUSY_P2M; kind++)
        for (int phase = 0; phase < 2; phase++)
          for (int delay = 0; delay < 4; delay++)
            for (int skew = 0; skew < (kind >= BUSY_PDATA_LOAD ? 2 : 1); skew++) begin
              busy_case(kind, phase, delay, skew);
              cases++;
            end
      if (misses_seen != 0)
        fail($sformatf("%0d of %0d cases showed a descriptor neither busy nor complete, first %s", misses_seen, cases,
                       first_failure));
    endtask

    // Output rate and BUSY in one run, since the sign-off takes at most twelve runs of a bench
    task automatic test_completion();
      test_output_rate();
      test_busy();
    endtask

    // ==========================================================================
    // Test: every ILLEGAL_OP sequence in one run
    // ==========================================================================
    // The sign-off takes at most twelve runs of a bench, so the design description lists this one
    // run and each sequence stays available under its own name.

    task automatic test_illegal();
      test_illegal_ops();
      test_illegal_clear();
      test_illegal_irq();
      test_illegal_traffic();
      test_illegal_core_reset();
      test_illegal_axil_reset();
      test_revision();
    endtask

  endclass

  test_sequence tests;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    longint unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_stimulus(seed);
    drive_state = seed * 64'hA24BAED4963EE407 + 1;
    if (build_tables() == 0) begin
      $display("BENCH FAIL");
      $error("bench model: offset tables");
      $finish;
    end
    for (int l = 0; l < 16; l++)
      scale_shadow[l] = 0;
    tests = new();
    tests.forget_model();
    tests.check_rounding_model();
    if (stim32() == stim32() || drive32() == drive32())
      fail("bench: a random generator does not advance");
    note($sformatf("seed %0d, clk period %0.4f ns, aclk phase %0d, LANES %0d", seed, period_ns, aclk_phase, LANES));
    // Watchdog limits are set at five lanes and grow with the steps a translation takes
    case (test_name)
      "workload":     begin watchdog_cycles = 150000 * STEPS / 5; tests.test_workload(); end
      "m2l":          begin watchdog_cycles = 150000 * STEPS / 5; tests.test_m2l(); end
      "operators":    begin watchdog_cycles = 200000 * STEPS / 5; tests.test_operators_and_levels(); end
      "rounding":     begin watchdog_cycles = 100000 * STEPS / 5; tests.test_rounding(); end
      "backpressure": begin watchdog_cycles = 150000 * STEPS / 5; tests.test_backpressure(); end
      "levels":       begin watchdog_cycles = 100000 * STEPS / 5; tests.test_levels(); end
      "phases":       begin watchdog_cycles = 100000 * STEPS / 5; tests.test_phases(); end
      "core_reset":   begin watchdog_cycles = 150000 * STEPS / 5; tests.test_core_reset(); end
      "axil_reset":   begin watchdog_cycles = 100000 * STEPS / 5; tests.test_axil_reset(); end
      "registers":    begin watchdog_cycles = 100000 * STEPS / 5; tests.test_registers(); end
      "illegal":      begin watchdog_cycles = 400000 * STEPS / 5; tests.test_illegal(); end
      "illegal_ops":  begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_ops(); end
      "illegal_traffic": begin watchdog_cycles = 150000 * STEPS / 5; tests.test_illegal_traffic(); end
      "illegal_clear": begin watchdog_cycles = 60000 * STEPS / 5; tests.test_illegal_clear(); end
      "illegal_irq":  begin watchdog_cycles = 60000 * STEPS / 5; tests.test_illegal_irq(); end
      "revision":     begin watchdog_cycles = 60000 * STEPS / 5; tests.test_revision(); end
      "illegal_core_reset": begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_core_reset(); end
      "illegal_axil_reset": begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_axil_reset(); end
      "traceless":    begin watchdog_cycles = 120000 * STEPS / 5; tests.test_traceless(); end
      "traceless_p2m": begin watchdog_cycles = 20000 * STEPS / 5; tests.test_traceless_p2m(); end
      "traceless_l2p": begin watchdog_cycles = 30000 * STEPS / 5; tests.test_traceless_l2p(); end
      "traceless_l2l": begin watchdog_cycles = 20000 * STEPS / 5; tests.test_traceless_l2l(); end
      "traceless_m2m": begin watchdog_cycles = 20000 * STEPS / 5; tests.test_traceless_m2m(); end
      "traceless_chain": begin watchdog_cycles = 80000 * STEPS / 5; tests.test_traceless_chain(); end
      "completion":   begin watchdog_cycles = 200000 * STEPS / 5; tests.test_completion(); end
      "output_rate":  begin watchdog_cycles = 30000 * STEPS / 5; tests.test_output_rate(); end
      "busy":         begin watchdog_cycles = 200000 * STEPS / 5; tests.test_busy(); end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d cycles, %0d input beats, %0d output transfers", cycle, in_beats_taken, out_transfers));
    $display("BENCH PASS");
    $finish;
  end

endmodule
