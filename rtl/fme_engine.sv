// ============================================================================
// fme_engine.sv : expansion engine top level
// ============================================================================

module fme_engine
  import fme_pkg::*;
(
  // Core
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-Lite control
  input  logic         aclk,
  input  logic         axil_aresetn,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [7:0]   axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         axil_irq,

  // Input stream
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  // Output stream
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  // Test
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Resets
  logic                                  core_rst_n;
  logic                                  port_rst_n;
  logic                                  axil_rst_n;
  logic [3:0]                            column_rst_n;

  // Control and status
  logic                                  queue_valid;
  logic [127:0]                          queue_head;
  logic [95:0]                           level_shift;
  logic                                  core_reset_flag;
  logic                                  axil_in_reset;
  logic                                  pop_toggle;
  logic                                  pop_ack_toggle;
  logic                                  core_in_reset;
  logic                                  core_busy;
  logic [3:0]                            done_count;
  logic                                  sat_toggle;
  logic                                  illegal_toggle;
  logic                                  framing_toggle;
  logic [31:0]                           batch_count;

  // Input router
  logic                                  load_brick;
  logic                                  load_pdata;
  logic                                  load_classes;
  logic [7:0]                            load_address;
  logic [8:0]                            load_count;
  logic                                  route_busy;
  logic                                  load_done;
  logic [2:0]                            slot_full;
  logic [2:0]                            slot_release;
  logic [4:0]                            brick_write;
  logic                                  pdata_write;
  logic [2:0]                            opstore_write;
  logic [7:0]                            write_address;
  logic [127:0]                          write_low;
  logic [127:0]                          write_high;

  // Operand reads
  logic                                  brick_read;
  logic [7:0]                            brick_address;
  logic [4:0][127:0]                     brick_data;
  logic [25*OPERAND_BITS-1:0]            brick_operands;
  logic [TILES-1:0]                      shadow_load;
  logic                                  pdata_read;
  logic [7:0]                            pdata_address;
  logic [127:0]                          pdata_data;
  logic [TILES-1:0]                      charge_shift;

  // Output jobs
  logic                                  job_open;
  logic                                  job_particle;
  logic                                  room_lout;
  logic                                  room_presult;
  logic                                  job_sent;
  logic                                  sat_event;

  // Monomial generator
  logic                                  vec_valid;
  logic [4:0]                            vec_slot;
  logic [OPERAND_BITS-1:0]               vec_x;
  logic [OPERAND_BITS-1:0]               vec_y;
  logic [OPERAND_BITS-1:0]               vec_z;
  logic                                  vec_ready;
  logic                                  table_idle;
  logic                                  req_valid;
  logic [3:0]                            req_op;
  logic [1:0]                            req_pass;
  logic [4:0]                            req_index;
  logic [3:0]                            req_step;
  logic [LANES*COEF_BITS-1:0]            gen_coef;
  logic [LANES*3-1:0]                    gen_parity;

  // Step command
  logic                                  step_valid;
  logic [TILES-1:0]                      step_tiles;
  logic                                  step_first;
  logic                                  step_last;
  logic                                  step_start;
  logic                                  step_end;
  logic [4:0]                            step_index;
  logic [3:0]                            step_step;
  logic [2:0]                            step_sign;
  logic [1:0]                            step_slot;
  logic [7:0]                            step_address;
  logic [1:0]                            step_position;
  logic                                  step_generator;
  logic                                  step_release;
  logic                                  step_reflect;
  logic [5:0]                            step_shift;

  // Operator store
  logic [2:0]                            opstore_read;
  logic [7:0]                            opstore_address;
  logic [2:0][127:0]                     opstore_data;

  // Feeder control
  logic [TILES-1:0]                      feed_flip;
  logic [TILES-1:0]                      feed_valid;
  logic [3:0]                            feed_step;
  logic                                  feed_reflect;
  logic [5:0]                            feed_shift;

  // Tile ports
  logic [TILES-1:0]                      tile_enable;
  logic [TILES-1:0]                      tile_clock;
  logic [TILES-1:0]                      bc_valid;
  logic [3:0]                            bc_first;
  logic [3:0]                            bc_last;
  logic [3:0]                            bc_start;
  logic [3:0]                            bc_end;
  logic [3:0][4:0]                       bc_index;
  logic [3:0][LANES*COEF_BITS-1:0]       bc_coef;
  logic [3:0][LANES*3-1:0]               bc_parity;
  logic [3:0][2:0]                       bc_sign;
  logic [TILES-1:0][LANES*OPERAND_BITS-1:0] op_data;
  logic [TILES-1:0][2:0]                 op_flip;
  logic [TILES-1:0][5:0]                 cfg_shift;
  logic [TILES-1:0]                      wb_valid;
  logic [TILES-1:0][4:0]                 wb_index;
  logic [TILES-1:0][23:0]                wb_data;
  logic [TILES-1:0]                      wb_sat;

  // Outgoing memories and stream
  logic                                  lout0_chip_enable;
  logic                                  lout0_write_enable;
  logic [7:0]                            lout0_address;
  logic [127:0]                          lout0_write_data;
  logic [127:0]                          lout0_read_data;
  logic                                  lout1_chip_enable;
  logic                                  lout1_write_enable;
  logic [7:0]                            lout1_address;
  logic [127:0]                          lout1_write_data;
  logic [127:0]                          lout1_read_data;
  logic                                  presult_chip_enable;
  logic                                  presult_write_enable;
  logic [7:0]                            presult_address;
  logic [127:0]                          presult_write_data;
  logic [127:0]                          presult_read_data;
  logic                                  send_valid;
  logic                                  send_particle;
  logic [8:0]                            send_base;
  logic                                  send_taken;
  logic                                  lout_busy;
  logic                                  presult_busy;
  logic                                  read_lout;
  logic                                  read_presult;
  logic [7:0]                            read_address;

  // ==========================================================================
  // Resets
  // ==========================================================================

  fme_reset_pipe u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  // A copy for the stream ports alone, which must fall on the same edge as
  // the core reset but cannot wait for its buffer tree
  fme_reset_pipe u_port_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_rst_n)
  );

  fme_reset_pipe u_axil_reset (
    .clk         (aclk),
    .reset_in_n  (axil_aresetn),
    .reset_out_n (axil_rst_n)
  );

  // One more register for each column of tiles
  for (genvar column = 0; column < 4; column++) begin : g_column
    fme_reset_pipe #(
      .STAGES (1)
    ) u_column_reset (
      .clk         (clk),
      .reset_in_n  (core_rst_n),
      .reset_out_n (column_rst_n[column])
    );
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  fme_control u_control (
    .aclk            (aclk),
    .axil_rst_n      (axil_rst_n),
    .scan_en         (scan_en),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_irq        (axil_irq),
    .queue_valid     (queue_valid),
    .queue_head      (queue_head),
    .level_shift     (level_shift),
    .core_reset_flag (core_reset_flag),
    .axil_in_reset   (axil_in_reset),
    .pop_toggle      (pop_toggle),
    .pop_ack_toggle  (pop_ack_toggle),
    .core_in_reset   (core_in_reset),
    .core_busy       (core_busy),
    .done_count      (done_count),
    .sat_toggle      (sat_toggle),
    .illegal_toggle  (illegal_toggle),
    .framing_toggle  (framing_toggle),
    .batch_count     (batch_count)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  fme_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .queue_valid     (queue_valid),
    .queue_head      (queue_head),
    .level_shift     (level_shift),
    .core_reset_flag (core_reset_flag),
    .axil_in_reset   (axil_in_reset),
    .pop_toggle      (pop_toggle),
    .pop_ack_toggle  (pop_ack_toggle),
    .core_in_reset   (core_in_reset),
    .core_busy       (core_busy),
    .done_count      (done_count),
    .sat_toggle      (sat_toggle),
    .illegal_toggle  (illegal_toggle),
    .batch_count     (batch_count),
    .sat_event       (sat_event),
    .load_brick      (load_brick),
    .load_pdata      (load_pdata),
    .load_classes    (load_classes),
    .load_address    (load_address),
    .load_count      (load_count),
    .route_busy      (route_busy),
    .load_done       (load_done),
    .slot_full       (slot_full),
    .job_open        (job_open),
    .job_particle    (job_particle),
    .room_lout       (room_lout),
    .room_presult    (room_presult),
    .job_sent        (job_sent),
    .vec_valid       (vec_valid),
    .vec_slot        (vec_slot),
    .vec_x           (vec_x),
    .vec_y           (vec_y),
    .vec_z           (vec_z),
    .vec_ready       (vec_ready),
    .table_idle      (table_idle),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_pass        (req_pass),
    .req_index       (req_index),
    .req_step        (req_step),
    .brick_read      (brick_read),
    .brick_address   (brick_address),
    .shadow_load     (shadow_load),
    .pdata_read      (pdata_read),
    .pdata_address   (pdata_address),
    .pdata_position  (pdata_data[71:0]),
    .charge_shift    (charge_shift),
    .step_valid      (step_valid),
    .step_tiles      (step_tiles),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_start      (step_start),
    .step_end        (step_end),
    .step_index      (step_index),
    .step_step       (step_step),
    .step_sign       (step_sign),
    .step_slot       (step_slot),
    .step_address    (step_address),
    .step_position   (step_position),
    .step_generator  (step_generator),
    .step_release    (step_release),
    .step_reflect    (step_reflect),
    .step_shift      (step_shift)
  );

  // ==========================================================================
  // Monomial generator
  // ==========================================================================

  fme_monomial_generator u_generator (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .vec_valid  (vec_valid),
    .vec_slot   (vec_slot),
    .vec_x      (vec_x),
    .vec_y      (vec_y),
    .vec_z      (vec_z),
    .vec_ready  (vec_ready),
    .table_idle (table_idle),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_pass   (req_pass),
    .req_index  (req_index),
    .req_step   (req_step),
    .gen_coef   (gen_coef),
    .gen_parity (gen_parity)
  );

  // ==========================================================================
  // Input router
  // ==========================================================================

  fme_input_router u_input_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .core_reset_flag (core_reset_flag),
    .load_brick      (load_brick),
    .load_pdata      (load_pdata),
    .load_classes    (load_classes),
    .load_address    (load_address),
    .load_count      (load_count),
    .route_busy      (route_busy),
    .load_done       (load_done),
    .framing_toggle  (framing_toggle),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .brick_write     (brick_write),
    .pdata_write     (pdata_write),
    .opstore_write   (opstore_write),
    .write_address   (write_address),
    .write_low       (write_low),
    .write_high      (write_high)
  );

  // ==========================================================================
  // Brick and particle memories
  // ==========================================================================

  // The router writes only while a LOAD runs, and the sequencer reads only
  // while an operator runs, so the write takes the port whenever it comes.
  fme_sram brick0 (
    .clk          (clk),
    .chip_enable  (brick_write[0] | brick_read),
    .write_enable (brick_write[0]),
    .address      (brick_write[0] ? write_address : brick_address),
    .write_data   (write_low),
    .read_data    (brick_data[0])
  );

  fme_sram brick1 (
    .clk          (clk),
    .chip_enable  (brick_write[1] | brick_read),
    .write_enable (brick_write[1]),
    .address      (brick_write[1] ? write_address : brick_address),
    .write_data   (write_high),
    .read_data    (brick_data[1])
  );

  fme_sram brick2 (
    .clk          (clk),
    .chip_enable  (brick_write[2] | brick_read),
    .write_enable (brick_write[2]),
    .address      (brick_write[2] ? write_address : brick_address),
    .write_data   (write_low),
    .read_data    (brick_data[2])
  );

  fme_sram brick3 (
    .clk          (clk),
    .chip_enable  (brick_write[3] | brick_read),
    .write_enable (brick_write[3]),
    .address      (brick_write[3] ? write_address : brick_address),
    .write_data   (write_high),
    .read_data    (brick_data[3])
  );

  fme_sram brick4 (
    .clk          (clk),
    .chip_enable  (brick_write[4] | brick_read),
    .write_enable (brick_write[4]),
    .address      (brick_write[4] ? write_address : brick_address),
    .write_data   (write_low),
    .read_data    (brick_data[4])
  );
  fme_sram pdata (
    .clk          (clk),
    .chip_enable  (pdata_write | pdata_read),
    .write_enable (pdata_write),
    .address      (pdata_write ? write_address : pdata_address),
    .write_data   (write_low),
    .read_data    (pdata_data)
  );

  // Five components of 24 bits in the low 120 bits of each brick word
  for (genvar word = 0; word < 5; word++) begin : g_brick_word
    assign brick_operands[120*word +: 120] = brick_data[word][119:0];
  end

  // ==========================================================================
  // Operator store
  // ==========================================================================

  // A class is written only into a slot that no translation reads
  fme_sram opstore0 (
    .clk          (clk),
    .chip_enable  (opstore_write[0] | opstore_read[0]),
    .write_enable (opstore_write[0]),
    .address      (opstore_write[0] ? write_address : opstore_address),
    .write_data   (write_low),
    .read_data    (opstore_data[0])
  );

  fme_sram opstore1 (
    .clk          (clk),
    .chip_enable  (opstore_write[1] | opstore_read[1]),
    .write_enable (opstore_write[1]),
    .address      (opstore_write[1] ? write_address : opstore_address),
    .write_data   (write_low),
    .read_data    (opstore_data[1])
  );

  fme_sram opstore2 (
    .clk          (clk),
    .chip_enable  (opstore_write[2] | opstore_read[2]),
    .write_enable (opstore_write[2]),
    .address      (opstore_write[2] ? write_address : opstore_address),
    .write_data   (write_low),
    .read_data    (opstore_data[2])
  );
  // ==========================================================================
  // Coefficient path
  // ==========================================================================

  fme_coefficient_path u_coefficient_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .step_valid      (step_valid),
    .step_tiles      (step_tiles),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_start      (step_start),
    .step_end        (step_end),
    .step_index      (step_index),
    .step_step       (step_step),
    .step_sign       (step_sign),
    .step_slot       (step_slot),
    .step_address    (step_address),
    .step_position   (step_position),
    .step_generator  (step_generator),
    .step_release    (step_release),
    .step_reflect    (step_reflect),
    .step_shift      (step_shift),
    .opstore_read    (opstore_read),
    .opstore_address (opstore_address),
    .opstore_data    (opstore_data),
    .slot_release    (slot_release),
    .gen_coef        (gen_coef),
    .gen_parity      (gen_parity),
    .feed_flip       (feed_flip),
    .feed_valid      (feed_valid),
    .feed_step       (feed_step),
    .feed_reflect    (feed_reflect),
    .feed_shift      (feed_shift),
    .bc_valid        (bc_valid),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_start        (bc_start),
    .bc_end          (bc_end),
    .bc_index        (bc_index),
    .bc_coef         (bc_coef),
    .bc_parity       (bc_parity),
    .bc_sign         (bc_sign)
  );

  // ==========================================================================
  // Operand feeders
  // ==========================================================================

  for (genvar tile = 0; tile < TILES; tile++) begin : g_feeder
    fme_operand_feeder #(
      .TILE (tile)
    ) u_feeder (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .shadow_load  (shadow_load[tile]),
      .brick_data   (brick_operands),
      .charge_shift (charge_shift[tile]),
      .charge       (pdata_data[95:72]),
      .flip         (feed_flip[tile]),
      .feed_valid   (feed_valid[tile]),
      .feed_step    (feed_step),
      .feed_reflect (feed_reflect),
      .feed_shift   (feed_shift),
      .op_data      (op_data[tile]),
      .op_flip      (op_flip[tile]),
      .cfg_shift    (cfg_shift[tile])
    );
  end

  // ==========================================================================
  // Tile clocks
  // ==========================================================================

  fme_tile_hold u_tile_hold (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .beat   (feed_valid),
    .enable (tile_enable)
  );

  fme_clock_gate u_tile_gate0 (
    .clk_in      (clk),
    .enable      (tile_enable[0]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[0])
  );

  fme_clock_gate u_tile_gate1 (
    .clk_in      (clk),
    .enable      (tile_enable[1]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[1])
  );

  fme_clock_gate u_tile_gate2 (
    .clk_in      (clk),
    .enable      (tile_enable[2]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[2])
  );

  fme_clock_gate u_tile_gate3 (
    .clk_in      (clk),
    .enable      (tile_enable[3]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[3])
  );

  fme_clock_gate u_tile_gate4 (
    .clk_in      (clk),
    .enable      (tile_enable[4]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[4])
  );

  fme_clock_gate u_tile_gate5 (
    .clk_in      (clk),
    .enable      (tile_enable[5]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[5])
  );

  fme_clock_gate u_tile_gate6 (
    .clk_in      (clk),
    .enable      (tile_enable[6]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[6])
  );

  fme_clock_gate u_tile_gate7 (
    .clk_in      (clk),
    .enable      (tile_enable[7]),
    .test_enable (scan_en),
    .clk_out     (tile_clock[7])
  );
  // ==========================================================================
  // Tiles
  // ==========================================================================

  fme_tile u_tile0 (
    .clk       (tile_clock[0]),
    .rst_n     (column_rst_n[0]),
    .bc_valid  (bc_valid[0]),
    .bc_first  (bc_first[0]),
    .bc_last   (bc_last[0]),
    .bc_start  (bc_start[0]),
    .bc_end    (bc_end[0]),
    .bc_index  (bc_index[0]),
    .bc_coef   (bc_coef[0]),
    .bc_parity (bc_parity[0]),
    .bc_sign   (bc_sign[0]),
    .op_data   (op_data[0]),
    .op_flip   (op_flip[0]),
    .cfg_shift (cfg_shift[0]),
    .wb_valid  (wb_valid[0]),
    .wb_index  (wb_index[0]),
    .wb_data   (wb_data[0]),
    .wb_sat    (wb_sat[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  fme_tile u_tile1 (
    .clk       (tile_clock[1]),
    .rst_n     (column_rst_n[1]),
    .bc_valid  (bc_valid[1]),
    .bc_first  (bc_first[1]),
    .bc_last   (bc_last[1]),
    .bc_start  (bc_start[1]),
    .bc_end    (bc_end[1]),
    .bc_index  (bc_index[1]),
    .bc_coef   (bc_coef[1]),
    .bc_parity (bc_parity[1]),
    .bc_sign   (bc_sign[1]),
    .op_data   (op_data[1]),
    .op_flip   (op_flip[1]),
    .cfg_shift (cfg_shift[1]),
    .wb_valid  (wb_valid[1]),
    .wb_index  (wb_index[1]),
    .wb_data   (wb_data[1]),
    .wb_sat    (wb_sat[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  fme_tile u_tile2 (
    .clk       (tile_clock[2]),
    .rst_n     (column_rst_n[2]),
    .bc_valid  (bc_valid[2]),
    .bc_first  (bc_first[2]),
    .bc_last   (bc_last[2]),
    .bc_start  (bc_start[2]),
    .bc_end    (bc_end[2]),
    .bc_index  (bc_index[2]),
    .bc_coef   (bc_coef[2]),
    .bc_parity (bc_parity[2]),
    .bc_sign   (bc_sign[2]),
    .op_data   (op_data[2]),
    .op_flip   (op_flip[2]),
    .cfg_shift (cfg_shift[2]),
    .wb_valid  (wb_valid[2]),
    .wb_index  (wb_index[2]),
    .wb_data   (wb_data[2]),
    .wb_sat    (wb_sat[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  fme_tile u_tile3 (
    .clk       (tile_clock[3]),
    .rst_n     (column_rst_n[3]),
    .bc_valid  (bc_valid[3]),
    .bc_first  (bc_first[3]),
    .bc_last   (bc_last[3]),
    .bc_start  (bc_start[3]),
    .bc_end    (bc_end[3]),
    .bc_index  (bc_index[3]),
    .bc_coef   (bc_coef[3]),
    .bc_parity (bc_parity[3]),
    .bc_sign   (bc_sign[3]),
    .op_data   (op_data[3]),
    .op_flip   (op_flip[3]),
    .cfg_shift (cfg_shift[3]),
    .wb_valid  (wb_valid[3]),
    .wb_index  (wb_index[3]),
    .wb_data   (wb_data[3]),
    .wb_sat    (wb_sat[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  fme_tile u_tile4 (
    .clk       (tile_clock[4]),
    .rst_n     (column_rst_n[0]),
    .bc_valid  (bc_valid[4]),
    .bc_first  (bc_first[0]),
    .bc_last   (bc_last[0]),
    .bc_start  (bc_start[0]),
    .bc_end    (bc_end[0]),
    .bc_index  (bc_index[0]),
    .bc_coef   (bc_coef[0]),
    .bc_parity (bc_parity[0]),
    .bc_sign   (bc_sign[0]),
    .op_data   (op_data[4]),
    .op_flip   (op_flip[4]),
    .cfg_shift (cfg_shift[4]),
    .wb_valid  (wb_valid[4]),
    .wb_index  (wb_index[4]),
    .wb_data   (wb_data[4]),
    .wb_sat    (wb_sat[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  fme_tile u_tile5 (
    .clk       (tile_clock[5]),
    .rst_n     (column_rst_n[1]),
    .bc_valid  (bc_valid[5]),
    .bc_first  (bc_first[1]),
    .bc_last   (bc_last[1]),
    .bc_start  (bc_start[1]),
    .bc_end    (bc_end[1]),
    .bc_index  (bc_index[1]),
    .bc_coef   (bc_coef[1]),
    .bc_parity (bc_parity[1]),
    .bc_sign   (bc_sign[1]),
    .op_data   (op_data[5]),
    .op_flip   (op_flip[5]),
    .cfg_shift (cfg_shift[5]),
    .wb_valid  (wb_valid[5]),
    .wb_index  (wb_index[5]),
    .wb_data   (wb_data[5]),
    .wb_sat    (wb_sat[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  fme_tile u_tile6 (
    .clk       (tile_clock[6]),
    .rst_n     (column_rst_n[2]),
    .bc_valid  (bc_valid[6]),
    .bc_first  (bc_first[2]),
    .bc_last   (bc_last[2]),
    .bc_start  (bc_start[2]),
    .bc_end    (bc_end[2]),
    .bc_index  (bc_index[2]),
    .bc_coef   (bc_coef[2]),
    .bc_parity (bc_parity[2]),
    .bc_sign   (bc_sign[2]),
    .op_data   (op_data[6]),
    .op_flip   (op_flip[6]),
    .cfg_shift (cfg_shift[6]),
    .wb_valid  (wb_valid[6]),
    .wb_index  (wb_index[6]),
    .wb_data   (wb_data[6]),
    .wb_sat    (wb_sat[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  fme_tile u_tile7 (
    .clk       (tile_clock[7]),
    .rst_n     (column_rst_n[3]),
    .bc_valid  (bc_valid[7]),
    .bc_first  (bc_first[3]),
    .bc_last   (bc_last[3]),
    .bc_start  (bc_start[3]),
    .bc_end    (bc_end[3]),
    .bc_index  (bc_index[3]),
    .bc_coef   (bc_coef[3]),
    .bc_parity (bc_parity[3]),
    .bc_sign   (bc_sign[3]),
    .op_data   (op_data[7]),
    .op_flip   (op_flip[7]),
    .cfg_shift (cfg_shift[7]),
    .wb_valid  (wb_valid[7]),
    .wb_index  (wb_index[7]),
    .wb_data   (wb_data[7]),
    .wb_sat    (wb_sat[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );
  assign scan_out[31:16] = '0;

  // ==========================================================================
  // Write-back and output stream
  // ==========================================================================

  fme_writeback_collector u_collector (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .job_open             (job_open),
    .job_particle         (job_particle),
    .job_sent             (job_sent),
    .room_lout            (room_lout),
    .room_presult         (room_presult),
    .sat_event            (sat_event),
    .wb_valid             (wb_valid),
    .wb_index             (wb_index),
    .wb_data              (wb_data),
    .wb_sat               (wb_sat),
    .send_valid           (send_valid),
    .send_particle        (send_particle),
    .send_base            (send_base),
    .send_taken           (send_taken),
    .lout_busy            (lout_busy),
    .presult_busy         (presult_busy),
    .read_lout            (read_lout),
    .read_presult         (read_presult),
    .read_address         (read_address),
    .lout0_chip_enable    (lout0_chip_enable),
    .lout0_write_enable   (lout0_write_enable),
    .lout0_address        (lout0_address),
    .lout0_write_data     (lout0_write_data),
    .lout1_chip_enable    (lout1_chip_enable),
    .lout1_write_enable   (lout1_write_enable),
    .lout1_address        (lout1_address),
    .lout1_write_data     (lout1_write_data),
    .presult_chip_enable  (presult_chip_enable),
    .presult_write_enable (presult_write_enable),
    .presult_address      (presult_address),
    .presult_write_data   (presult_write_data)
  );

  fme_sram lout0 (
    .clk          (clk),
    .chip_enable  (lout0_chip_enable),
    .write_enable (lout0_write_enable),
    .address      (lout0_address),
    .write_data   (lout0_write_data),
    .read_data    (lout0_read_data)
  );

  fme_sram lout1 (
    .clk          (clk),
    .chip_enable  (lout1_chip_enable),
    .write_enable (lout1_write_enable),
    .address      (lout1_address),
    .write_data   (lout1_write_data),
    .read_data    (lout1_read_data)
  );

  fme_sram presult (
    .clk          (clk),
    .chip_enable  (presult_chip_enable),
    .write_enable (presult_write_enable),
    .address      (presult_address),
    .write_data   (presult_write_data),
    .read_data    (presult_read_data)
  );

  fme_output_stream u_output_stream (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .job_sent          (job_sent),
    .send_valid        (send_valid),
    .send_particle     (send_particle),
    .send_base         (send_base),
    .send_taken        (send_taken),
    .lout_busy         (lout_busy),
    .presult_busy      (presult_busy),
    .read_lout         (read_lout),
    .read_presult      (read_presult),
    .read_address      (read_address),
    .lout0_read_data   (lout0_read_data),
    .lout1_read_data   (lout1_read_data),
    .presult_read_data (presult_read_data)
  );

endmodule
