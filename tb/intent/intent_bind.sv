// checkers and the BATCHES test, attached to the RTL

bind qe_tile intent_tile u_intent_tile (
  .clk_core(clk_core),
  .clk(clk),
  .reset(reset),
  .scan_en(scan_en),
  .step_start(step_start),
  .slot(slot),
  .stage_valid({issue_valid, read_row.valid, operand_row.valid, execute_row.valid, result_row.valid, source.tag.valid}),
  .write_wake(write_wake),
  .write_valid(write_valid),
  .write_pending(write_pending),
  .read_a_enable(u_regfile.read_a_enable),
  .read_b_enable(u_regfile.read_b_enable)
);

bind qe_cfg_sync intent_link u_intent_link (
  .clk_core(clk_core),
  .core_reset(core_reset),
  .disarmed(core_state == CORE_DISARMED),
  .link_ack(link_ack)
);

bind qe_sequencer intent_batches u_intent_batches (
  .clk(clk),
  .reset(reset),
  .packet_done(packet_done),
  .batches(batches)
);

// every macro clock pin
bind qe_sram_schedule intent_macro_clock u_intent_clock (
  .clock(clk),
  .pin(u_macro.clk)
);

bind qe_sram_ingress intent_macro_clock u_intent_clock (
  .clock(clk),
  .pin(u_macro.clk)
);

bind qe_sram_egress intent_macro_clock u_intent_clock (
  .clock(clk),
  .pin(u_macro.clk)
);

bind qe_sram_regfile intent_macro_clock u_intent_read_clock (
  .clock(clk),
  .pin(u_macro.rclk)
);

bind qe_sram_regfile intent_macro_clock u_intent_write_clock (
  .clock(clk),
  .pin(u_macro.wclk)
);

// macros on clk_core, against the engine's clock pin
bind qe_engine intent_macro_clock u_intent_schedule_clock (
  .clock(clk_core),
  .pin(u_sequencer.g_bank[0].u_schedule.u_macro.clk)
);

bind qe_engine intent_macro_clock u_intent_ingress0_clock (
  .clock(clk_core),
  .pin(u_ingress.u_buffer0.u_macro.clk)
);

bind qe_engine intent_macro_clock u_intent_ingress1_clock (
  .clock(clk_core),
  .pin(u_ingress.u_buffer1.u_macro.clk)
);

bind qe_engine intent_batches_test u_intent_batches_test (
  .clk_core(clk_core),
  .core_reset(core_reset)
);

bind qe_engine intent_report u_intent_report ();
