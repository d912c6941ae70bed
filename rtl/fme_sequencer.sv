// ============================================================================
// fme_sequencer.sv : descriptor walk, operand loads and step commands
// ============================================================================

module fme_sequencer
  import fme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Descriptor queue and level scales
  input  logic                    queue_valid,
  input  logic [127:0]            queue_head,
  input  logic [95:0]             level_shift,
  input  logic                    core_reset_flag,
  input  logic                    axil_in_reset,
  output logic                    pop_toggle,
  input  logic                    pop_ack_toggle,

  // Status towards the control registers
  output logic                    core_in_reset,
  output logic                    core_busy,
  output logic [3:0]              done_count,
  output logic                    sat_toggle,
  output logic                    illegal_toggle,
  output logic [31:0]             batch_count,
  input  logic                    sat_event,

  // Input router
  output logic                    load_brick,
  output logic                    load_pdata,
  output logic                    load_classes,
  output logic [7:0]              load_address,
  output logic [8:0]              load_count,
  input  logic                    route_busy,
  input  logic                    load_done,
  input  logic [2:0]              slot_full,

  // Output jobs
  output logic                    job_open,
  output logic                    job_particle,
  input  logic                    room_lout,
  input  logic                    room_presult,
  input  logic                    job_sent,

  // Monomial generator
  output logic                    vec_valid,
  output logic [4:0]              vec_slot,
  output logic [OPERAND_BITS-1:0] vec_x,
  output logic [OPERAND_BITS-1:0] vec_y,
  output logic [OPERAND_BITS-1:0] vec_z,
  input  logic                    vec_ready,
  input  logic                    table_idle,
  output logic                    req_valid,
  output logic [3:0]              req_op,
  output logic [1:0]              req_pass,
  output logic [4:0]              req_index,
  output logic [3:0]              req_step,

  // Operand reads into the feeders
  output logic                    brick_read,
  output logic [7:0]              brick_address,
  output logic [TILES-1:0]        shadow_load,
  output logic                    pdata_read,
  output logic [7:0]              pdata_address,
  input  logic [3*OPERAND_BITS-1:0] pdata_position,
  output logic [TILES-1:0]        charge_shift,

  // Step command, second stage
  output logic                    step_valid,
  output logic [TILES-1:0]        step_tiles,
  output logic                    step_first,
  output logic                    step_last,
  output logic                    step_start,
  output logic                    step_end,
  output logic [4:0]              step_index,
  output logic [3:0]              step_step,
  output logic [2:0]              step_sign,
  output logic [1:0]              step_slot,
  output logic [7:0]              step_address,
  output logic [1:0]              step_position,
  output logic                    step_generator,
  output logic                    step_release,
  output logic                    step_reflect,
  output logic [5:0]              step_shift
);

  // Shadow registers are written no earlier than this many cycles after a
  // translation's first step, which is after the feeders have copied them.
  localparam logic [2:0] SHADOW_HOLD = 3'd4;

  // Generator requests are in flight for four cycles after the last one
  localparam logic [2:0] GENERATOR_HOLD = 3'd5;

  localparam logic [3:0] LAST_STEP = 4'(STEPS - 1);
  localparam logic [1:0] LAST_POSITION = 2'(STEPS_PER_WORD - 1);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_DECODE,
    SEQ_LOAD,
    SEQ_RESERVE,
    SEQ_RUN
  } sequencer_state_t;

  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_VECTOR,
    PREP_BRICK,
    PREP_SETTLE
  } prepare_state_t;

  // Descriptor copy
  sequencer_state_t        state;
  logic [3:0]              op;
  logic [1:0]              target;
  logic [8:0]              count;
  logic [OPERAND_BITS-1:0] shift_x;
  logic [OPERAND_BITS-1:0] shift_y;
  logic [OPERAND_BITS-1:0] shift_z;
  logic [5:0]              level_scale;
  logic                    op_m2l;
  logic                    op_m2m;
  logic                    op_l2l;
  logic                    op_p2m;
  logic                    op_l2p;
  logic                    op_particle;
  logic                    pop_pending;
  logic                    instant_done;

  // Preparation of the next translation
  prepare_state_t          prepare;
  logic                    prepare_first;
  logic                    prepare_finished;
  logic [2:0]              prepare_number;
  logic [7:0]              particle_base;
  logic [5:0]              class_code;
  logic [2:0]              offset_negative;
  logic [1:0]              class_slot;
  logic [2:0]              sign_free;
  logic                    class_last;
  logic [5:0]              class_next;
  logic                    m2l_final;
  logic [3:0]              read_count;
  logic [3:0]              reads_left;
  logic [2:0]              read_tile;
  logic [7:0]              m2l_address;
  logic [TILES-1:0]        brick_mask;
  logic [2:0]              shadow_hold;
  logic [2:0]              generator_hold;
  logic                    generator_quiet;

  // Vectors for the generator
  logic [4:0]              vector_total;
  logic [4:0]              vectors_issued;
  logic                    pdata_arrive;
  logic [4:0]              pdata_slot;
  logic [4:0]              arrive_slot;
  logic                    charge_enable;
  logic                    vector_push;
  logic [4:0]              push_slot;
  logic [3*OPERAND_BITS-1:0] push_vector;
  logic                    vector_pop;
  logic [1:0]              occupancy;
  logic                    spare_valid;
  logic [4:0]              spare_slot;
  logic [3*OPERAND_BITS-1:0] spare_vector;
  logic [3*OPERAND_BITS-1:0] head_vector;
  logic                    vector_issue;
  logic                    vectors_done;

  // Next translation record
  logic                    record_valid;
  logic [TILES-1:0]        record_tiles;
  logic [2:0]              record_sign;
  logic [1:0]              record_slot;
  logic                    record_release;
  logic                    record_start;
  logic                    record_end;
  logic                    record_final;

  // Translation in issue
  logic                    current_release;
  logic                    current_end;
  logic                    current_final;
  logic                    issue_ready;
  logic [2:0]              slot_select;
  logic                    take;
  logic                    beat_last;
  logic                    next_last;
  logic [3:0]              next_step;
  logic [4:0]              next_index;
  logic [1:0]              next_position;
  logic [7:0]              next_address;

  // Step command, third stage
  logic                    s3_valid;
  logic [TILES-1:0]        s3_tiles;
  logic                    s3_first;
  logic                    s3_last;
  logic                    s3_start;
  logic                    s3_end;
  logic [4:0]              s3_index;
  logic [3:0]              s3_step;
  logic [2:0]              s3_sign;
  logic [1:0]              s3_slot;
  logic [7:0]              s3_address;
  logic [1:0]              s3_position;
  logic                    s3_release;

  // Status
  logic [4:0]              jobs_open;
  logic                    sat_pending;
  logic                    sat_recent;
  logic                    op_undefined;

  // ==========================================================================
  // Descriptor intake
  // ==========================================================================

  assign pop_pending = pop_toggle != pop_ack_toggle;
  assign op_m2l = op == OP_M2L;
  assign op_m2m = op == OP_M2M;
  assign op_l2l = op == OP_L2L;
  assign op_p2m = op == OP_P2M;
  assign op_l2p = op == OP_L2P;
  assign op_particle = op_p2m || op_l2p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      pop_toggle <= 1'b0;
      instant_done <= 1'b0;
      load_brick <= 1'b0;
      load_pdata <= 1'b0;
      load_classes <= 1'b0;
      job_open <= 1'b0;
    end else begin
      instant_done <= 1'b0;
      load_brick <= 1'b0;
      load_pdata <= 1'b0;
      load_classes <= 1'b0;
      job_open <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (queue_valid && !pop_pending && !core_reset_flag && !axil_in_reset && !route_busy) begin
            pop_toggle <= !pop_toggle;
            state <= SEQ_DECODE;
          end
        end
        SEQ_DECODE: begin
          if (op == OP_LOAD) begin
            // An empty or oversized LOAD, or one to an unknown target, completes at once
            if (count == 9'd0 || count > 9'd256 || target[1]) begin
              instant_done <= 1'b1;
              state <= SEQ_IDLE;
            end else begin
              load_brick <= !target[0];
              load_pdata <= target[0];
              state <= SEQ_LOAD;
            end
          end else if (op_m2l || op_m2m || op_l2l || op_particle) begin
            state <= SEQ_RESERVE;
          end else begin
            instant_done <= 1'b1;
            state <= SEQ_IDLE;
          end
        end
        SEQ_LOAD: begin
          if (load_done)
            state <= SEQ_IDLE;
        end
        SEQ_RESERVE: begin
          if (op_l2p ? room_presult : room_lout) begin
            job_open <= 1'b1;
            load_classes <= op_m2l;
            state <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (current_final && beat_last)
            state <= SEQ_IDLE;
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_IDLE) begin
      op <= queue_head[3:0];
      target <= queue_head[9:8];
      load_address <= queue_head[39:32];
      count <= queue_head[48:40];
      shift_x <= queue_head[55:32];
      shift_y <= queue_head[87:64];
      shift_z <= queue_head[119:96];
      level_scale <= level_shift[6*queue_head[7:4] +: 6];
    end
  end

  assign load_count = count;
  assign job_particle = op_l2p;

  // ==========================================================================
  // Translation preparation
  // ==========================================================================

  // Offsets of one class run with x fastest, each element of magnitude one
  // or two taking the positive value first.
  assign sign_free[0] = class_code[1:0] == 2'd1 || class_code[1:0] == 2'd2;
  assign sign_free[1] = class_code[3:2] == 2'd1 || class_code[3:2] == 2'd2;
  assign sign_free[2] = class_code[5:4] == 2'd1 || class_code[5:4] == 2'd2;
  assign class_last = (sign_free & ~offset_negative) == 3'd0;
  assign m2l_final = class_code == 6'd63 && class_last;

  // Classes with no element above one are skipped, and two such classes
  // never follow a valid one in a row without a third that is valid.
  always_comb begin
    class_next = class_code + 6'd1;
    if (!class_next[1] && !class_next[3] && !class_next[5])
      class_next = class_code + 6'd3;
  end

  // Source of tile read_tile at the offset
  function automatic logic [2:0] source_position(input logic octant, input logic negative, input logic [1:0] magnitude);
    if (octant ^ negative)
      return 3'd2 + 3'(octant) - 3'(magnitude);
    return 3'd2 + 3'(octant) + 3'(magnitude);
  endfunction

  always_comb begin
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] z;
    x = source_position(read_tile[0], offset_negative[0], class_code[1:0]);
    y = source_position(read_tile[1], offset_negative[1], class_code[3:2]);
    z = source_position(read_tile[2], offset_negative[2], class_code[5:4]);
    m2l_address = 8'(x) + 8'({y, 2'b00}) + 8'({y, 1'b0}) + 8'({z, 5'b00000}) + 8'({z, 2'b00});
  end

  always_comb begin
    if (op_m2l || op_m2m)
      read_count = 4'd8;
    else if (op_l2l || op_l2p)
      read_count = 4'd1;
    else
      read_count = 4'd0;
  end

  assign vector_total = op_particle ? 5'd25 : 5'd1;
  assign generator_quiet = generator_hold == 3'd0 && !(s3_valid && !op_m2l);
  assign occupancy = 2'(vec_valid) + 2'(spare_valid) + 2'(pdata_read) + 2'(pdata_arrive);
  assign vector_pop = vec_valid && vec_ready;
  assign vector_issue = prepare == PREP_VECTOR && vectors_issued != vector_total && occupancy - 2'(vector_pop) < 2'd2;
  assign vectors_done = vectors_issued == vector_total && occupancy == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare <= PREP_IDLE;
      prepare_first <= 1'b0;
      prepare_finished <= 1'b0;
      prepare_number <= '0;
      particle_base <= '0;
      class_code <= 6'd2;
      offset_negative <= '0;
      class_slot <= '0;
      reads_left <= '0;
      read_tile <= '0;
      vectors_issued <= '0;
      record_valid <= 1'b0;
      brick_read <= 1'b0;
      pdata_read <= 1'b0;
    end else begin
      brick_read <= 1'b0;
      pdata_read <= 1'b0;

      if (take)
        record_valid <= 1'b0;

      case (prepare)
        PREP_IDLE: begin
          if (state == SEQ_RESERVE) begin
            prepare_first <= 1'b1;
            prepare_finished <= 1'b0;
            prepare_number <= '0;
            particle_base <= '0;
            class_code <= 6'd2;
            offset_negative <= '0;
            class_slot <= '0;
          end else if (state == SEQ_RUN && !record_valid && !prepare_finished) begin
            read_tile <= '0;
            reads_left <= read_count;
            vectors_issued <= '0;
            pdata_address <= particle_base;
            if ((op_particle || (prepare_first && (op_m2m || op_l2l))) && generator_quiet)
              prepare <= PREP_VECTOR;
            else if (!op_particle && !(prepare_first && (op_m2m || op_l2l)) && shadow_hold == 3'd0)
              prepare <= PREP_BRICK;
          end
        end
        PREP_VECTOR: begin
          if (vector_issue) begin
            vectors_issued <= vectors_issued + 5'd1;
            pdata_read <= op_particle;
          end
          if (pdata_read)
            pdata_address <= pdata_address + 8'd1;
          if (vectors_done && shadow_hold == 3'd0)
            prepare <= (reads_left == 4'd0) ? PREP_SETTLE : PREP_BRICK;
        end
        PREP_BRICK: begin
          brick_read <= 1'b1;
          read_tile <= read_tile + 3'd1;
          reads_left <= reads_left - 4'd1;
          if (reads_left == 4'd1)
            prepare <= PREP_SETTLE;
        end
        PREP_SETTLE: begin
          record_valid <= 1'b1;
          prepare_first <= 1'b0;
          prepare_number <= prepare_number + 3'd1;
          particle_base <= particle_base + 8'd25;
          prepare <= PREP_IDLE;
          if (op_m2l) begin
            prepare_finished <= m2l_final;
            if (sign_free[0] && !offset_negative[0]) begin
              offset_negative[0] <= 1'b1;
            end else if (sign_free[1] && !offset_negative[1]) begin
              offset_negative[1:0] <= 2'b10;
            end else if (sign_free[2] && !offset_negative[2]) begin
              offset_negative <= 3'b100;
            end else begin
              offset_negative <= 3'b000;
              class_code <= class_next;
              class_slot <= (class_slot == 2'd2) ? 2'd0 : class_slot + 2'd1;
            end
          end else begin
            prepare_finished <= op_l2l || prepare_number == 3'd7;
          end
        end
        default: begin
          prepare <= PREP_IDLE;
        end
      endcase
    end
  end

  // Record of the translation whose operands are staged
  always_ff @(posedge clk) begin
    if (prepare == PREP_SETTLE) begin
      record_tiles <= op_particle ? TILES'(1) << prepare_number : {TILES{1'b1}};
      record_sign <= op_m2l ? offset_negative : op_m2m ? prepare_number : 3'd0;
      record_slot <= class_slot;
      record_release <= op_m2l && class_last;
      record_start <= prepare_first || op_particle;
      record_end <= op_m2l ? m2l_final : (op_m2m ? prepare_number == 3'd7 : 1'b1);
      record_final <= op_m2l ? m2l_final : (op_l2l || prepare_number == 3'd7);
    end
  end

  // ==========================================================================
  // Brick and pdata reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (prepare == PREP_BRICK) begin
      if (op_m2l)
        brick_address <= m2l_address;
      else if (op_m2m)
        brick_address <= {2'b00, read_tile, prepare_number};
      else if (op_l2p)
        brick_address <= 8'(prepare_number);
      else
        brick_address <= 8'd0;
      brick_mask <= (op_m2l || op_m2m) ? TILES'(1) << read_tile :
                    op_l2p ? TILES'(1) << prepare_number : {TILES{1'b1}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_load <= '0;
      charge_shift <= '0;
      pdata_arrive <= 1'b0;
      shadow_hold <= '0;
      generator_hold <= '0;
    end else begin
      shadow_load <= brick_read ? brick_mask : '0;
      charge_shift <= (pdata_read && charge_enable) ? TILES'(1) << prepare_number : '0;
      pdata_arrive <= pdata_read;
      if (take)
        shadow_hold <= SHADOW_HOLD;
      else if (shadow_hold != 3'd0)
        shadow_hold <= shadow_hold - 3'd1;
      if (s3_valid && !op_m2l)
        generator_hold <= GENERATOR_HOLD;
      else if (generator_hold != 3'd0)
        generator_hold <= generator_hold - 3'd1;
    end
  end

  assign charge_enable = op_p2m;

  always_ff @(posedge clk) begin
    pdata_slot <= vectors_issued;
    arrive_slot <= pdata_slot;
  end

  // ==========================================================================
  // Vector queue
  // ==========================================================================

  assign vector_push = pdata_arrive || (vector_issue && !op_particle);
  assign push_slot = op_particle ? arrive_slot : 5'd0;
  assign push_vector = op_particle ? pdata_position : {shift_z, shift_y, shift_x};

  // The head entry drives the generator straight from its registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (vector_pop || !vec_valid) begin
      vec_valid <= spare_valid || vector_push;
      spare_valid <= spare_valid && vector_push;
    end else begin
      spare_valid <= spare_valid || vector_push;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_pop || !vec_valid) begin
      if (spare_valid) begin
        vec_slot <= spare_slot;
        head_vector <= spare_vector;
      end else begin
        vec_slot <= push_slot;
        head_vector <= push_vector;
      end
    end
    if (vector_push && (spare_valid || (vec_valid && !vector_pop))) begin
      spare_slot <= push_slot;
      spare_vector <= push_vector;
    end
  end

  assign vec_x = head_vector[OPERAND_BITS-1:0];
  assign vec_y = head_vector[2*OPERAND_BITS-1:OPERAND_BITS];
  assign vec_z = head_vector[3*OPERAND_BITS-1:2*OPERAND_BITS];

  // ==========================================================================
  // Step issue
  // ==========================================================================

  // A translation starts only when it can run to its end without a stall
  assign slot_select = {record_slot == 2'd2, record_slot == 2'd1, record_slot == 2'd0};
  assign issue_ready = op_m2l ? |(slot_full & slot_select) : table_idle;
  assign beat_last = s3_valid && s3_index == 5'd24 && s3_step == LAST_STEP;
  assign take = state == SEQ_RUN && record_valid && issue_ready && (!s3_valid || beat_last);

  always_comb begin
    next_step = s3_step + 4'd1;
    next_index = s3_index;
    if (s3_step == LAST_STEP) begin
      next_step = 4'd0;
      next_index = s3_index + 5'd1;
    end
    next_position = s3_position + 2'd1;
    next_address = s3_address;
    if (s3_position == LAST_POSITION) begin
      next_position = 2'd0;
      next_address = s3_address + 8'd1;
    end
    next_last = next_index == 5'd24 && next_step == LAST_STEP;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      batch_count <= '0;
    end else begin
      s3_valid <= take || (s3_valid && !beat_last);
      batch_count <= batch_count + 32'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_release <= record_release;
      current_end <= record_end;
      current_final <= record_final;
      s3_tiles <= record_tiles;
      s3_sign <= record_sign;
      s3_slot <= record_slot;
      s3_first <= 1'b1;
      s3_last <= STEPS == 1;
      s3_start <= record_start;
      s3_end <= 1'b0;
      s3_release <= 1'b0;
      s3_index <= '0;
      s3_step <= '0;
      s3_position <= '0;
      s3_address <= '0;
    end else if (s3_valid) begin
      s3_first <= next_step == 4'd0;
      s3_last <= next_step == LAST_STEP;
      s3_start <= 1'b0;
      s3_end <= current_end && next_last;
      s3_release <= current_release && next_last;
      s3_index <= next_index;
      s3_step <= next_step;
      s3_position <= next_position;
      s3_address <= next_address;
    end
  end

  // Generator request from the third stage
  assign req_valid = s3_valid && !op_m2l;
  assign req_op = op;
  assign req_pass = target;
  assign req_index = s3_index;
  assign req_step = s3_step;

  // Second stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    step_tiles <= s3_tiles;
    step_first <= s3_first;
    step_last <= s3_last;
    step_start <= s3_start;
    step_end <= s3_end;
    step_index <= s3_index;
    step_step <= s3_step;
    step_sign <= s3_sign;
    step_slot <= s3_slot;
    step_address <= s3_address;
    step_position <= s3_position;
    step_generator <= !op_m2l;
    step_release <= s3_release;
    step_reflect <= op_m2l || op_l2l;
    step_shift <= level_scale;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk)
    core_in_reset <= !rst_n;

  // The completion count and the undefined-OP toggle are reset three cycles
  // after the rest of the core. A last beat taken just before out_valid falls
  // reaches the count on the core reset's first edge, and the aclk side takes
  // it in before the count is cleared.
  logic [1:0] count_reset;

  always_ff @(posedge clk)
    count_reset <= {count_reset[0], core_in_reset};

  // Undefined OP, counted with its completion
  assign op_undefined = op > OP_L2P;

  always_ff @(posedge clk) begin
    if (count_reset[1])
      illegal_toggle <= 1'b0;
    else if (instant_done && op_undefined)
      illegal_toggle <= !illegal_toggle;
  end

  always_ff @(posedge clk) begin
    if (count_reset[1])
      done_count <= '0;
    else
      done_count <= done_count + 4'(job_sent) + 4'(load_done) + 4'(instant_done);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jobs_open <= '0;
      core_busy <= 1'b0;
      sat_toggle <= 1'b0;
      sat_pending <= 1'b0;
      sat_recent <= 1'b0;
    end else begin
      jobs_open <= jobs_open + 5'(job_open) - 5'(job_sent);
      core_busy <= state != SEQ_IDLE || pop_pending || jobs_open != 5'd0 || s3_valid;
      sat_recent <= (sat_event || sat_pending) && !sat_recent;
      if ((sat_event || sat_pending) && !sat_recent) begin
        sat_toggle <= !sat_toggle;
        sat_pending <= 1'b0;
      end else begin
        sat_pending <= sat_pending || sat_event;
      end
    end
  end

endmodule
