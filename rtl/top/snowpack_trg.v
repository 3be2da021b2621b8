// Snowpack-TRG top level

module snowpack_trg #(
    parameter RECORD_DEPTH = 24
) (
    input  wire [127:0] smp0_data,
    input  wire         smp0_valid,
    input  wire [127:0] smp1_data,
    input  wire         smp1_valid,
    input  wire [127:0] smp2_data,
    input  wire         smp2_valid,
    input  wire [127:0] smp3_data,
    input  wire         smp3_valid,
    output wire         trig_valid,
    output wire [1:0]   trig_channel,
    output wire [47:0]  trig_time,
    output wire [5:0]   trig_frac,
    input  wire         rd_req_valid,
    output wire         rd_req_ready,
    input  wire [11:0]  rd_req_addr,
    output wire         rd_rsp_valid,
    input  wire         rd_rsp_ready,
    output wire [31:0]  rd_rsp_data,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         clk_sample,
    input  wire         rst_sample_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    wire         sample_reset_synced;
    wire         sample_reset_n;
    wire         top_reset_n;
    wire         register_reset_synced;
    wire         register_reset_n;

    wire         arm_line;
    wire         pop_toggle;
    wire         register_alive;
    wire         arm_line_sync;
    wire         pop_toggle_sync;
    wire         register_alive_sync;
    wire         arm_ack;
    wire         arm_refused;
    wire         armed;
    wire         offer_toggle;
    wire         resume_done;
    wire         ack_sync;
    wire         refused_sync;
    wire         armed_sync;
    wire         offer_sync;
    wire         sample_alive_sync;

    wire [6:0]   trigger_setting;
    wire [15:0]  b_param_setting;
    wire [23:0]  holdoff_setting;
    wire [9:0]   bank_map_setting;
    wire [10:0]  pre_setting;
    wire [10:0]  post_setting;
    wire [127:0] levels_setting;
    wire [23:0]  qualifier_setting;
    wire [127:0] widths_setting;

    wire         active;
    wire         arming;
    wire         disarm;
    wire         pop_event;
    wire [3:0]   run;
    wire [3:0]   cfg_valid;
    wire [3:0]   cfg_addr;
    wire [31:0]  cfg_data;
    wire [43:0]  clock_time;
    wire         single_mode;
    wire [1:0]   b_mode;
    wire [1:0]   a_channel;
    wire [1:0]   b_channel;
    wire [15:0]  b_param;
    wire [23:0]  holdoff;
    wire [10:0]  pre;
    wire [10:0]  post;
    wire [3:0]   recording;
    wire [43:0]  ring_masks;
    wire [7:0]   slot_shifts;
    wire [15:0]  bank_channels;
    wire [7:0]   bank_halves;
    wire [15:0]  bank_slots;
    wire [1:0]   trigger_channel;

    wire [3:0]   evt_valid;
    wire [63:0]  evt_mask;
    wire [3:0]   rec_valid;
    wire [511:0] rec_data;
    wire [3:0]   sel_valid;
    wire [15:0]  sel_lane;
    wire [3:0]   frac_valid;
    wire [23:0]  frac;
    wire [7:0]   channel_scan_out;

    wire         trigger_possible;
    wire         trigger;
    wire [3:0]   trigger_lane;
    wire         trigger_direct;
    wire         pending_start;
    wire         pending_decide;

    wire [47:0]  positions;
    wire         fill_done;
    wire [3:0]   write_c6;
    wire [47:0]  position_c6;
    wire         fifo_empty;
    wire [43:0]  head_windows;
    wire         record_done;
    wire [107:0] offer_record;
    wire         report_valid;
    wire [47:0]  report_time;
    wire [5:0]   report_fraction;

    wire [7:0]   bank_write;
    wire [71:0]  bank_row;
    wire [255:0] bank_data;
    wire [7:0]   read_select;
    wire [8:0]   read_row;
    wire [7:0]   bank_read_valid;
    wire [255:0] bank_read_data;

    genvar bank;

    // Synchronize the release of each reset
    sync_cell u_sample_reset_sync (
        .clock    (clk_sample),
        .reset_n  (rst_sample_n),
        .data_in  (1'b1),
        .data_out (sample_reset_synced)
    );

    assign sample_reset_n = test_mode ? rst_sample_n : sample_reset_synced;

    reset_retime u_sample_reset_retime (
        .clock       (clk_sample),
        .reset_in_n  (sample_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (top_reset_n)
    );

    sync_cell u_register_reset_sync (
        .clock    (clk_reg),
        .reset_n  (rst_reg_n),
        .data_in  (1'b1),
        .data_out (register_reset_synced)
    );

    assign register_reset_n = test_mode ? rst_reg_n : register_reset_synced;

    // Cross into clk_sample
    sync_cell u_arm_line_sync (
        .clock    (clk_sample),
        .reset_n  (top_reset_n),
        .data_in  (arm_line),
        .data_out (arm_line_sync)
    );

    sync_cell u_pop_toggle_sync (
        .clock    (clk_sample),
        .reset_n  (top_reset_n),
        .data_in  (pop_toggle),
        .data_out (pop_toggle_sync)
    );

    sync_cell u_register_alive_sync (
        .clock    (clk_sample),
        .reset_n  (top_reset_n),
        .data_in  (register_alive),
        .data_out (register_alive_sync)
    );

    // Cross into clk_reg
    sync_cell u_ack_sync (
        .clock    (clk_reg),
        .reset_n  (register_reset_n),
        .data_in  (arm_ack),
        .data_out (ack_sync)
    );

    sync_cell u_refused_sync (
        .clock    (clk_reg),
        .reset_n  (register_reset_n),
        .data_in  (arm_refused),
        .data_out (refused_sync)
    );

    sync_cell u_armed_sync (
        .clock    (clk_reg),
        .reset_n  (register_reset_n),
        .data_in  (armed),
        .data_out (armed_sync)
    );

    sync_cell u_offer_sync (
        .clock    (clk_reg),
        .reset_n  (register_reset_n),
        .data_in  (offer_toggle),
        .data_out (offer_sync)
    );

    sync_cell u_sample_alive_sync (
        .clock    (clk_reg),
        .reset_n  (register_reset_n),
        .data_in  (resume_done),
        .data_out (sample_alive_sync)
    );

    // Register file on clk_reg
    register_file u_register_file (
        .clock             (clk_reg),
        .reset_n           (register_reset_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .ack_sync          (ack_sync),
        .refused_sync      (refused_sync),
        .armed_sync        (armed_sync),
        .offer_sync        (offer_sync),
        .sample_alive_sync (sample_alive_sync),
        .offer_record      (offer_record),
        .arm_line          (arm_line),
        .pop_toggle        (pop_toggle),
        .register_alive    (register_alive),
        .trigger_setting   (trigger_setting),
        .b_param_setting   (b_param_setting),
        .holdoff_setting   (holdoff_setting),
        .bank_map_setting  (bank_map_setting),
        .pre_setting       (pre_setting),
        .post_setting      (post_setting),
        .levels_setting    (levels_setting),
        .qualifier_setting (qualifier_setting),
        .widths_setting    (widths_setting)
    );

    // Arm control, settings and timebase
    sample_control u_sample_control (
        .clock               (clk_sample),
        .reset_n             (top_reset_n),
        .scan_en             (scan_en),
        .arm_line_sync       (arm_line_sync),
        .pop_toggle_sync     (pop_toggle_sync),
        .register_alive_sync (register_alive_sync),
        .rd_req_ready        (rd_req_ready),
        .record_done         (record_done),
        .trigger_setting     (trigger_setting),
        .b_param_setting     (b_param_setting),
        .holdoff_setting     (holdoff_setting),
        .bank_map_setting    (bank_map_setting),
        .pre_setting         (pre_setting),
        .post_setting        (post_setting),
        .levels_setting      (levels_setting),
        .qualifier_setting   (qualifier_setting),
        .widths_setting      (widths_setting),
        .arm_ack             (arm_ack),
        .arm_refused         (arm_refused),
        .armed               (armed),
        .active              (active),
        .arming              (arming),
        .disarm              (disarm),
        .resume_done         (resume_done),
        .pop_event           (pop_event),
        .run                 (run),
        .cfg_valid           (cfg_valid),
        .cfg_addr            (cfg_addr),
        .cfg_data            (cfg_data),
        .clock_time          (clock_time),
        .single_mode         (single_mode),
        .b_mode              (b_mode),
        .a_channel           (a_channel),
        .b_channel           (b_channel),
        .b_param             (b_param),
        .holdoff             (holdoff),
        .pre                 (pre),
        .post                (post),
        .recording           (recording),
        .ring_masks          (ring_masks),
        .slot_shifts         (slot_shifts),
        .bank_channels       (bank_channels),
        .bank_halves         (bank_halves),
        .bank_slots          (bank_slots),
        .trigger_channel     (trigger_channel)
    );

    // Channel partition 0
    trg_channel u_channel0 (
        .smp_data     (smp0_data),
        .smp_valid    (smp0_valid),
        .clk_sample   (clk_sample),
        .rst_sample_n (sample_reset_n),
        .run          (run[0]),
        .cfg_valid    (cfg_valid[0]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .evt_valid    (evt_valid[0]),
        .evt_mask     (evt_mask[15:0]),
        .rec_valid    (rec_valid[0]),
        .rec_data     (rec_data[127:0]),
        .sel_valid    (sel_valid[0]),
        .sel_lane     (sel_lane[3:0]),
        .frac_valid   (frac_valid[0]),
        .frac         (frac[5:0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[1:0]),
        .scan_out     (channel_scan_out[1:0])
    );

    // Channel partition 1
    trg_channel u_channel1 (
        .smp_data     (smp1_data),
        .smp_valid    (smp1_valid),
        .clk_sample   (clk_sample),
        .rst_sample_n (sample_reset_n),
        .run          (run[1]),
        .cfg_valid    (cfg_valid[1]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .evt_valid    (evt_valid[1]),
        .evt_mask     (evt_mask[31:16]),
        .rec_valid    (rec_valid[1]),
        .rec_data     (rec_data[255:128]),
        .sel_valid    (sel_valid[1]),
        .sel_lane     (sel_lane[7:4]),
        .frac_valid   (frac_valid[1]),
        .frac         (frac[11:6]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[3:2]),
        .scan_out     (channel_scan_out[3:2])
    );

    // Channel partition 2
    trg_channel u_channel2 (
        .smp_data     (smp2_data),
        .smp_valid    (smp2_valid),
        .clk_sample   (clk_sample),
        .rst_sample_n (sample_reset_n),
        .run          (run[2]),
        .cfg_valid    (cfg_valid[2]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .evt_valid    (evt_valid[2]),
        .evt_mask     (evt_mask[47:32]),
        .rec_valid    (rec_valid[2]),
        .rec_data     (rec_data[383:256]),
        .sel_valid    (sel_valid[2]),
        .sel_lane     (sel_lane[11:8]),
        .frac_valid   (frac_valid[2]),
        .frac         (frac[17:12]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[5:4]),
        .scan_out     (channel_scan_out[5:4])
    );

    // Channel partition 3
    trg_channel u_channel3 (
        .smp_data     (smp3_data),
        .smp_valid    (smp3_valid),
        .clk_sample   (clk_sample),
        .rst_sample_n (sample_reset_n),
        .run          (run[3]),
        .cfg_valid    (cfg_valid[3]),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .evt_valid    (evt_valid[3]),
        .evt_mask     (evt_mask[63:48]),
        .rec_valid    (rec_valid[3]),
        .rec_data     (rec_data[511:384]),
        .sel_valid    (sel_valid[3]),
        .sel_lane     (sel_lane[15:12]),
        .frac_valid   (frac_valid[3]),
        .frac         (frac[23:18]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in[7:6]),
        .scan_out     (channel_scan_out[7:6])
    );

    // Partition chains pass through, the top's own are stitched in layout
    assign scan_out = {3'b000, channel_scan_out};

    // Trigger sequencer
    sequencer u_sequencer (
        .clock            (clk_sample),
        .reset_n          (top_reset_n),
        .scan_en          (scan_en),
        .active           (active),
        .arming           (arming),
        .armed            (armed),
        .single_mode      (single_mode),
        .b_mode           (b_mode),
        .a_channel        (a_channel),
        .b_channel        (b_channel),
        .b_param          (b_param),
        .holdoff          (holdoff),
        .fill_done        (fill_done),
        .evt_valid        (evt_valid),
        .evt_mask         (evt_mask),
        .trigger_possible (trigger_possible),
        .trigger          (trigger),
        .trigger_lane     (trigger_lane),
        .trigger_direct   (trigger_direct),
        .pending_start    (pending_start),
        .pending_decide   (pending_decide),
        .sel_valid        (sel_valid),
        .sel_lane         (sel_lane)
    );

    // Record writer
    record_writer u_record_writer (
        .clock          (clk_sample),
        .reset_n        (top_reset_n),
        .scan_en        (scan_en),
        .active         (active),
        .arming         (arming),
        .armed          (armed),
        .rec_valid      (rec_valid),
        .recording      (recording),
        .ring_masks     (ring_masks),
        .pre            (pre),
        .fifo_empty     (fifo_empty),
        .head_windows   (head_windows),
        .positions      (positions),
        .fill_done      (fill_done),
        .write_c6       (write_c6),
        .position_c6    (position_c6)
    );

    // Record FIFO
    record_fifo #(
        .RECORD_DEPTH (RECORD_DEPTH)
    ) u_record_fifo (
        .clock            (clk_sample),
        .reset_n          (top_reset_n),
        .scan_en          (scan_en),
        .arming           (arming),
        .disarm           (disarm),
        .armed            (armed),
        .pre              (pre),
        .post             (post),
        .recording        (recording),
        .ring_masks       (ring_masks),
        .trigger_channel  (trigger_channel),
        .positions        (positions),
        .clock_time       (clock_time),
        .fill_done        (fill_done),
        .trigger_possible (trigger_possible),
        .trigger          (trigger),
        .trigger_direct   (trigger_direct),
        .pending_start    (pending_start),
        .pending_decide   (pending_decide),
        .trigger_lane     (trigger_lane),
        .frac_valid       (frac_valid),
        .frac             (frac),
        .pop_event        (pop_event),
        .register_alive   (register_alive_sync),
        .fifo_empty       (fifo_empty),
        .head_windows     (head_windows),
        .record_done      (record_done),
        .offer_toggle     (offer_toggle),
        .offer_record     (offer_record),
        .report_valid     (report_valid),
        .report_time      (report_time),
        .report_fraction  (report_fraction)
    );

    // Trigger outputs at the east edge
    trigger_output u_trigger_output (
        .clock           (clk_sample),
        .reset_n         (top_reset_n),
        .scan_en         (scan_en),
        .report_valid    (report_valid),
        .report_channel  (trigger_channel),
        .report_time     (report_time),
        .report_fraction (report_fraction),
        .trig_valid      (trig_valid),
        .trig_channel    (trig_channel),
        .trig_time       (trig_time),
        .trig_frac       (trig_frac)
    );

    // Write crossbar and spine write registers
    write_crossbar u_write_crossbar (
        .clock         (clk_sample),
        .reset_n       (top_reset_n),
        .scan_en       (scan_en),
        .armed         (armed),
        .recording     (recording),
        .rec_data      (rec_data),
        .bank_channels (bank_channels),
        .bank_halves   (bank_halves),
        .bank_slots    (bank_slots),
        .slot_shifts   (slot_shifts),
        .write_c6      (write_c6),
        .position_c6   (position_c6),
        .bank_write    (bank_write),
        .bank_row      (bank_row),
        .bank_data     (bank_data)
    );

    // Record banks
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            bank_ram u_bank (
                .clock        (clk_sample),
                .reset_n      (top_reset_n),
                .scan_en      (scan_en),
                .write_enable (bank_write[bank]),
                .write_row    (bank_row[9 * bank +: 9]),
                .write_data   (bank_data[32 * bank +: 32]),
                .read_enable  (read_select[bank]),
                .read_row     (read_row),
                .read_valid   (bank_read_valid[bank]),
                .read_data    (bank_read_data[32 * bank +: 32])
            );
        end
    endgenerate

    // Read port at the east edge
    read_port u_read_port (
        .clock           (clk_sample),
        .reset_n         (top_reset_n),
        .scan_en         (scan_en),
        .resume_done     (resume_done),
        .rd_req_valid    (rd_req_valid),
        .rd_req_addr     (rd_req_addr),
        .rd_req_ready    (rd_req_ready),
        .rd_rsp_valid    (rd_rsp_valid),
        .rd_rsp_data     (rd_rsp_data),
        .rd_rsp_ready    (rd_rsp_ready),
        .read_select     (read_select),
        .read_row        (read_row),
        .bank_read_valid (bank_read_valid),
        .bank_read_data  (bank_read_data)
    );

endmodule
