// ============================================================================
// fme_writeback_collector.sv : tile results into outgoing SRAM words
// ============================================================================

module fme_writeback_collector
  import fme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Jobs
  input  logic                   job_open,
  input  logic                   job_particle,
  input  logic                   job_sent,
  output logic                   room_lout,
  output logic                   room_presult,
  output logic                   sat_event,

  // Tile write-back
  input  logic [TILES-1:0]       wb_valid,
  input  logic [TILES-1:0][4:0]  wb_index,
  input  logic [TILES-1:0][23:0] wb_data,
  input  logic [TILES-1:0]       wb_sat,

  // Written jobs towards the output stream
  output logic                   send_valid,
  output logic                   send_particle,
  output logic [8:0]             send_base,
  input  logic                   send_taken,

  // Reads of the output stream
  output logic                   lout_busy,
  output logic                   presult_busy,
  input  logic                   read_lout,
  input  logic                   read_presult,
  input  logic [7:0]             read_address,

  // Outgoing SRAMs
  output logic                   lout0_chip_enable,
  output logic                   lout0_write_enable,
  output logic [7:0]             lout0_address,
  output logic [127:0]           lout0_write_data,
  output logic                   lout1_chip_enable,
  output logic                   lout1_write_enable,
  output logic [7:0]             lout1_address,
  output logic [127:0]           lout1_write_data,
  output logic                   presult_chip_enable,
  output logic                   presult_write_enable,
  output logic [7:0]             presult_address,
  output logic [127:0]           presult_write_data
);

  // Ring sizes in words and jobs
  localparam int JOB_WORDS     = 40;
  localparam int LOUT_WORDS    = 512;
  localparam int PRESULT_WORDS = 256;
  localparam int LOUT_JOBS     = LOUT_WORDS / JOB_WORDS;
  localparam int PRESULT_JOBS  = PRESULT_WORDS / JOB_WORDS;

  // At most LOUT_JOBS + PRESULT_JOBS (18) jobs are reserved at a time, and
  // 32 slots let the pointers wrap by themselves
  localparam int JOB_SLOTS     = 32;

  // ==========================================================================
  // Job order
  // ==========================================================================

  // Jobs are opened, drained, read and sent in one order, whichever ring holds them
  logic [JOB_SLOTS-1:0] job_ring;
  logic [4:0]           open_slot;
  logic [4:0]           drain_slot;
  logic [4:0]           read_slot;
  logic [4:0]           sent_slot;
  logic [3:0]           lout_jobs;
  logic [2:0]           presult_jobs;
  logic [3:0]           lout_jobs_next;
  logic [2:0]           presult_jobs_next;
  logic [8:0]           lout_drain_base;
  logic [8:0]           lout_read_base;
  logic [7:0]           presult_drain_base;
  logic [7:0]           presult_read_base;
  logic                 drain_particle;
  logic                 sent_particle;
  logic                 drain_done;

  assign drain_particle = job_ring[drain_slot];
  assign sent_particle = job_ring[sent_slot];

  always_ff @(posedge clk) begin
    if (!rst_n)
      job_ring <= '0;
    else if (job_open)
      job_ring[open_slot] <= job_particle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slot  <= '0;
      drain_slot <= '0;
      read_slot  <= '0;
      sent_slot  <= '0;
    end else begin
      if (job_open)
        open_slot <= open_slot + 5'd1;
      if (drain_done)
        drain_slot <= drain_slot + 5'd1;
      if (send_taken)
        read_slot <= read_slot + 5'd1;
      if (job_sent)
        sent_slot <= sent_slot + 5'd1;
    end
  end

  // Job bases in each ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lout_drain_base    <= '0;
      lout_read_base     <= '0;
      presult_drain_base <= '0;
      presult_read_base  <= '0;
    end else begin
      if (drain_done && !drain_particle)
        lout_drain_base <= lout_drain_base + 9'(JOB_WORDS);
      if (drain_done && drain_particle)
        presult_drain_base <= presult_drain_base + 8'(JOB_WORDS);
      if (send_taken && !send_particle)
        lout_read_base <= lout_read_base + 9'(JOB_WORDS);
      if (send_taken && send_particle)
        presult_read_base <= presult_read_base + 8'(JOB_WORDS);
    end
  end

  assign send_valid = read_slot != drain_slot;
  assign send_particle = job_ring[read_slot];
  assign send_base = send_particle ? {1'b0, presult_read_base} : lout_read_base;

  // Reserved jobs and room
  assign lout_jobs_next = lout_jobs + 4'(job_open && !job_particle) - 4'(job_sent && !sent_particle);
  assign presult_jobs_next = presult_jobs + 3'(job_open && job_particle) - 3'(job_sent && sent_particle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lout_jobs    <= '0;
      presult_jobs <= '0;
      room_lout    <= 1'b0;
      room_presult <= 1'b0;
    end else begin
      lout_jobs    <= lout_jobs_next;
      presult_jobs <= presult_jobs_next;
      room_lout    <= lout_jobs_next < 4'(LOUT_JOBS);
      room_presult <= presult_jobs_next < 3'(PRESULT_JOBS);
    end
  end

  // ==========================================================================
  // Tile inputs
  // ==========================================================================

  logic [TILES-1:0]       in_valid;
  logic [TILES-1:0][4:0]  in_index;
  logic [TILES-1:0][23:0] in_data;
  logic [TILES-1:0]       in_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_sat   <= '0;
    end else begin
      in_valid <= wb_valid;
      in_sat   <= wb_sat;
    end
  end

  always_ff @(posedge clk) begin
    in_index <= wb_index;
    in_data  <= wb_data;
  end

  // Saturation pulse
  always_ff @(posedge clk) begin
    if (!rst_n)
      sat_event <= 1'b0;
    else
      sat_event <= |(in_valid & in_sat);
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Components arrive in order, five to a word, the last straight from the input
  logic [TILES-1:0]        complete;
  logic [TILES-1:0][119:0] staging;
  logic [4:0]              complete_index;
  logic [2:0]              group;

  always_comb begin
    complete_index = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      complete[tile] = in_valid[tile] && in_index[tile] % 5'd5 == 5'd4;
      complete_index = complete_index | (in_index[tile] & {5{complete[tile]}});
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic         assembly_clock;
    logic         staging_clock;
    logic [95:0]  assembly;
    logic [119:0] word;

    fme_clock_gate u_assembly_gate (
      .clk_in      (clk),
      .enable      (in_valid[tile] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (assembly_clock)
    );

    fme_clock_gate u_staging_gate (
      .clk_in      (clk),
      .enable      (complete[tile] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (staging_clock)
    );

    always_ff @(posedge assembly_clock)
      assembly <= {in_data[tile], assembly[95:24]};

    always_ff @(posedge staging_clock)
      word <= {in_data[tile], assembly};

    assign staging[tile] = word;
  end

  // ==========================================================================
  // Write plan
  // ==========================================================================

  // Tiles 2k and 2k+1 of one group are five words apart, so they fall into
  // different lout SRAMs and are written in one cycle
  logic [TILES-1:0] pending;
  logic [TILES-1:0] planned;
  logic [1:0]       pair;
  logic [2:0]       first_tile;
  logic [8:0]       drain_base;
  logic [8:0]       word_even;
  logic [8:0]       word_odd;
  logic             even_planned;
  logic             odd_planned;
  logic [5:0]       job_words;
  logic [5:0]       job_words_next;

  always_comb begin
    first_tile = '0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (pending[tile])
        first_tile = 3'(tile);
    end
    pair = first_tile[2:1];
    if (drain_particle)
      planned = pending & (TILES'(1) << first_tile);
    else
      planned = pending & (TILES'(3) << (2 * pair));
  end

  assign drain_base = drain_particle ? {1'b0, presult_drain_base} : lout_drain_base;
  assign word_even = drain_base + 9'(10 * pair) + 9'(group);
  assign word_odd = word_even + 9'd5;
  assign even_planned = planned[2 * pair];
  assign odd_planned = planned[2 * pair + 1];
  assign job_words_next = job_words + 6'(even_planned) + 6'(odd_planned);

  logic       plan_lout0;
  logic       plan_lout1;
  logic       plan_presult;
  logic [7:0] plan_row0;
  logic [7:0] plan_row1;
  logic [7:0] plan_address;
  logic [1:0] plan_pair;
  logic       plan_swap;
  logic       plan_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      group        <= '0;
      job_words    <= '0;
      plan_lout0   <= 1'b0;
      plan_lout1   <= 1'b0;
      plan_presult <= 1'b0;
      plan_row0    <= '0;
      plan_row1    <= '0;
      plan_address <= '0;
      plan_pair    <= '0;
      plan_swap    <= 1'b0;
      plan_last    <= 1'b0;
    end else begin
      pending <= (pending & ~planned) | complete;
      if (|complete)
        group <= 3'(complete_index / 5'd5);
      job_words <= (job_words_next == 6'(JOB_WORDS)) ? 6'd0 : job_words_next;

      plan_pair    <= pair;
      plan_last    <= job_words_next == 6'(JOB_WORDS);
      plan_address <= first_tile[0] ? word_odd[7:0] : word_even[7:0];
      plan_presult <= drain_particle && |pending;
      if (drain_particle) begin
        plan_lout0 <= 1'b0;
        plan_lout1 <= 1'b0;
        plan_swap  <= first_tile[0];
      end else begin
        plan_lout0 <= word_even[0] ? odd_planned : even_planned;
        plan_lout1 <= word_even[0] ? even_planned : odd_planned;
        plan_swap  <= word_even[0];
      end
      plan_row0 <= word_even[0] ? word_odd[8:1] : word_even[8:1];
      plan_row1 <= word_even[0] ? word_even[8:1] : word_odd[8:1];
    end
  end

  assign drain_done = plan_last;

  // ==========================================================================
  // SRAM ports, write-back first
  // ==========================================================================

  logic [119:0] pair_even;
  logic [119:0] pair_odd;
  logic [119:0] data_lout0;
  logic [119:0] data_lout1;

  assign pair_even = staging[2 * plan_pair];
  assign pair_odd = staging[2 * plan_pair + 1];
  assign data_lout0 = plan_swap ? pair_odd : pair_even;
  assign data_lout1 = plan_swap ? pair_even : pair_odd;

  assign lout_busy = plan_lout0 || plan_lout1;
  assign presult_busy = plan_presult;

  assign lout0_chip_enable = plan_lout0 || read_lout;
  assign lout0_write_enable = plan_lout0;
  assign lout0_address = plan_lout0 ? plan_row0 : read_address;
  assign lout0_write_data = {8'd0, data_lout0};

  assign lout1_chip_enable = plan_lout1 || read_lout;
  assign lout1_write_enable = plan_lout1;
  assign lout1_address = plan_lout1 ? plan_row1 : read_address;
  assign lout1_write_data = {8'd0, data_lout1};

  // presult takes its word through the lout0 data select
  assign presult_chip_enable = plan_presult || read_presult;
  assign presult_write_enable = plan_presult;
  assign presult_address = plan_presult ? plan_address : read_address;
  assign presult_write_data = {8'd0, data_lout0};

endmodule
