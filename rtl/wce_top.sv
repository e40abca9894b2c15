module wce_top #(
  parameter int FIT_LANES = 1
) (
  input  logic        clk_smp,
  input  logic        test_clk,
  input  logic        rst_smp_n,
  input  logic [47:0] smp0_data,
  input  logic        smp0_valid,
  input  logic [47:0] smp1_data,
  input  logic        smp1_valid,
  input  logic [47:0] smp2_data,
  input  logic        smp2_valid,
  input  logic [47:0] smp3_data,
  input  logic        smp3_valid,
  output logic [3:0]  trig,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // clocks and resets
  logic clk_smp_root;
  logic clk_half;
  logic clk_qtr;
  logic hclk_root;
  logic half_phase;
  logic qtr_phase;
  logic divider_run;
  logic rst_smp_domain_n;
  logic rst_half_domain_n;
  logic rst_qtr_domain_n;
  logic rst_bus_n;
  logic rst_host_n;
  logic rst_fifo_write_n;
  logic rst_fifo_read_n;
  logic acquisition_ready;

  // west ports and partitions
  logic [3:0][47:0] smp_data;
  logic [3:0]       smp_valid;
  logic [3:0]       position_trig;
  logic [3:0]       seg_valid;
  logic [3:0][15:0] seg_data;
  logic [3:0]       seg_last;
  logic [3:0]       seg_ready;
  logic [3:0]       sts_ack;
  logic [3:0]       sts_busy;
  logic [3:0][3:0]  sts_count;
  logic [3:0]       rd_req;
  logic [3:0]       rd_ack;
  logic [3:0]       rd_err;
  logic [3:0][15:0] rd_data;

  // configuration
  logic [3:0]       arm;
  logic [3:0]       ack;
  logic [3:0][47:0] cfg_offset;
  logic [3:0][47:0] cfg_gain;
  logic [3:0][47:0] cfg_final;
  logic [3:0][15:0] cfg_level;
  logic [3:0][15:0] cfg_slope;
  logic [3:0][1:0]  cfg_trig_ch;
  logic [3:0]       cfg_trig_fall;
  logic [3:0][7:0]  cfg_pre;
  logic [3:0][4:0]  cfg_lead;
  logic [3:0][7:0]  cfg_energy_len;
  logic [3:0][1:0]  cfg_seg_ch;
  logic [3:0][7:0]  cfg_seg_offset;
  logic [3:0][9:0]  ring_addr;

  // banks and fit
  logic [3:0]       write_valid;
  logic [3:0][8:0]  write_addr;
  logic [3:0][63:0] write_data;
  logic [3:0]       write_taken;
  logic [3:0]       slot_avail;
  logic [3:0][2:0]  slot_index;
  logic [3:0]       slot_done;
  logic [3:0]       bank_rd;
  logic [8:0]       bank_addr;
  logic [3:0][63:0] bank_rd_data;
  logic [3:0]       bank_en;
  logic [3:0]       bank_wr;
  logic [3:0][8:0]  bank_port_addr;
  logic [3:0][63:0] bank_wr_data;

  // results
  logic         fit_valid;
  logic         fit_ready;
  logic [1:0]   fit_position;
  logic [127:0] fit_meas;
  logic [15:0]  fit_a1;
  logic [15:0]  fit_a2;
  logic [15:0]  fit_c;
  logic [15:0]  fit_radius;
  logic [15:0]  fit_freq;
  logic [15:0]  fit_decay;
  logic [1:0]   fit_flags;
  logic         room;
  logic         fifo_write;
  logic [2:0]   fifo_word;
  logic [31:0]  fifo_data;
  logic         ram_wr_en;
  logic [7:0]   ram_wr_addr;
  logic [31:0]  ram_wr_data;
  logic         ram_rd_en;
  logic [7:0]   ram_rd_addr;
  logic [31:0]  ram_rd_data;
  logic [5:0]   published;
  logic [5:0]   records;
  logic         record_done;

  // host side
  logic        reg_write;
  logic        reg_global;
  logic [1:0]  reg_position;
  logic [3:0]  reg_index;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        ring_start;
  logic        ring_advance;
  logic        ring_done;
  logic        ring_error;
  logic [15:0] ring_data;

  // chains are stitched after placement
  assign scan_out = 12'd0;

  wce_clocks u_clocks (
    .clk_smp_in  (clk_smp),
    .hclk_in     (hclk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .divider_run (divider_run),
    .rst_smp_n   (rst_smp_domain_n),
    .rst_half_n  (rst_half_domain_n),
    .rst_qtr_n   (rst_qtr_domain_n),
    .clk_smp     (clk_smp_root),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .hclk        (hclk_root),
    .half_phase  (half_phase),
    .qtr_phase   (qtr_phase)
  );

  wce_reset_control u_resets (
    .clk_smp           (clk_smp_root),
    .clk_half          (clk_half),
    .clk_qtr           (clk_qtr),
    .hclk              (hclk_root),
    .rst_smp_n         (rst_smp_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .divider_run       (divider_run),
    .rst_smp_domain_n  (rst_smp_domain_n),
    .rst_half_domain_n (rst_half_domain_n),
    .rst_qtr_domain_n  (rst_qtr_domain_n),
    .rst_bus_n         (rst_bus_n),
    .rst_host_n        (rst_host_n),
    .rst_fifo_write_n  (rst_fifo_write_n),
    .rst_fifo_read_n   (rst_fifo_read_n),
    .acquisition_ready (acquisition_ready)
  );

  wce_west_ports u_west (
    .clk          (clk_smp_root),
    .rst_n        (rst_smp_domain_n),
    .smp_data_in  ({smp3_data, smp2_data, smp1_data, smp0_data}),
    .smp_valid_in ({smp3_valid, smp2_valid, smp1_valid, smp0_valid}),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .trig_in      (position_trig),
    .trig         (trig)
  );

  // positions
  wce_position u_position0 (
    .clk_smp        (clk_smp_root),
    .clk_half       (clk_half),
    .rst_smp_n      (rst_smp_domain_n),
    .rst_half_n     (rst_half_domain_n),
    .half_phase     (half_phase),
    .smp_data       (smp_data[0]),
    .smp_valid      (smp_valid[0]),
    .trig           (position_trig[0]),
    .seg_valid      (seg_valid[0]),
    .seg_data       (seg_data[0]),
    .seg_last       (seg_last[0]),
    .seg_ready      (seg_ready[0]),
    .cfg_offset     (cfg_offset[0]),
    .cfg_gain       (cfg_gain[0]),
    .cfg_final      (cfg_final[0]),
    .cfg_level      (cfg_level[0]),
    .cfg_slope      (cfg_slope[0]),
    .cfg_trig_ch    (cfg_trig_ch[0]),
    .cfg_trig_fall  (cfg_trig_fall[0]),
    .cfg_pre        (cfg_pre[0]),
    .cfg_lead       (cfg_lead[0]),
    .cfg_energy_len (cfg_energy_len[0]),
    .cfg_seg_ch     (cfg_seg_ch[0]),
    .cfg_seg_offset (cfg_seg_offset[0]),
    .cfg_arm        (arm[0]),
    .sts_ack        (sts_ack[0]),
    .sts_busy       (sts_busy[0]),
    .sts_count      (sts_count[0]),
    .rd_req         (rd_req[0]),
    .rd_addr        (ring_addr[0]),
    .rd_ack         (rd_ack[0]),
    .rd_err         (rd_err[0]),
    .rd_data        (rd_data[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'd0),
    .scan_out       ()
  );

  wce_position u_position1 (
    .clk_smp        (clk_smp_root),
    .clk_half       (clk_half),
    .rst_smp_n      (rst_smp_domain_n),
    .rst_half_n     (rst_half_domain_n),
    .half_phase     (half_phase),
    .smp_data       (smp_data[1]),
    .smp_valid      (smp_valid[1]),
    .trig           (position_trig[1]),
    .seg_valid      (seg_valid[1]),
    .seg_data       (seg_data[1]),
    .seg_last       (seg_last[1]),
    .seg_ready      (seg_ready[1]),
    .cfg_offset     (cfg_offset[1]),
    .cfg_gain       (cfg_gain[1]),
    .cfg_final      (cfg_final[1]),
    .cfg_level      (cfg_level[1]),
    .cfg_slope      (cfg_slope[1]),
    .cfg_trig_ch    (cfg_trig_ch[1]),
    .cfg_trig_fall  (cfg_trig_fall[1]),
    .cfg_pre        (cfg_pre[1]),
    .cfg_lead       (cfg_lead[1]),
    .cfg_energy_len (cfg_energy_len[1]),
    .cfg_seg_ch     (cfg_seg_ch[1]),
    .cfg_seg_offset (cfg_seg_offset[1]),
    .cfg_arm        (arm[1]),
    .sts_ack        (sts_ack[1]),
    .sts_busy       (sts_busy[1]),
    .sts_count      (sts_count[1]),
    .rd_req         (rd_req[1]),
    .rd_addr        (ring_addr[1]),
    .rd_ack         (rd_ack[1]),
    .rd_err         (rd_err[1]),
    .rd_data        (rd_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'd0),
    .scan_out       ()
  );

  wce_position u_position2 (
    .clk_smp        (clk_smp_root),
    .clk_half       (clk_half),
    .rst_smp_n      (rst_smp_domain_n),
    .rst_half_n     (rst_half_domain_n),
    .half_phase     (half_phase),
    .smp_data       (smp_data[2]),
    .smp_valid      (smp_valid[2]),
    .trig           (position_trig[2]),
    .seg_valid      (seg_valid[2]),
    .seg_data       (seg_data[2]),
    .seg_last       (seg_last[2]),
    .seg_ready      (seg_ready[2]),
    .cfg_offset     (cfg_offset[2]),
    .cfg_gain       (cfg_gain[2]),
    .cfg_final      (cfg_final[2]),
    .cfg_level      (cfg_level[2]),
    .cfg_slope      (cfg_slope[2]),
    .cfg_trig_ch    (cfg_trig_ch[2]),
    .cfg_trig_fall  (cfg_trig_fall[2]),
    .cfg_pre        (cfg_pre[2]),
    .cfg_lead       (cfg_lead[2]),
    .cfg_energy_len (cfg_energy_len[2]),
    .cfg_seg_ch     (cfg_seg_ch[2]),
    .cfg_seg_offset (cfg_seg_offset[2]),
    .cfg_arm        (arm[2]),
    .sts_ack        (sts_ack[2]),
    .sts_busy       (sts_busy[2]),
    .sts_count      (sts_count[2]),
    .rd_req         (rd_req[2]),
    .rd_addr        (ring_addr[2]),
    .rd_ack         (rd_ack[2]),
    .rd_err         (rd_err[2]),
    .rd_data        (rd_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'd0),
    .scan_out       ()
  );

  wce_position u_position3 (
    .clk_smp        (clk_smp_root),
    .clk_half       (clk_half),
    .rst_smp_n      (rst_smp_domain_n),
    .rst_half_n     (rst_half_domain_n),
    .half_phase     (half_phase),
    .smp_data       (smp_data[3]),
    .smp_valid      (smp_valid[3]),
    .trig           (position_trig[3]),
    .seg_valid      (seg_valid[3]),
    .seg_data       (seg_data[3]),
    .seg_last       (seg_last[3]),
    .seg_ready      (seg_ready[3]),
    .cfg_offset     (cfg_offset[3]),
    .cfg_gain       (cfg_gain[3]),
    .cfg_final      (cfg_final[3]),
    .cfg_level      (cfg_level[3]),
    .cfg_slope      (cfg_slope[3]),
    .cfg_trig_ch    (cfg_trig_ch[3]),
    .cfg_trig_fall  (cfg_trig_fall[3]),
    .cfg_pre        (cfg_pre[3]),
    .cfg_lead       (cfg_lead[3]),
    .cfg_energy_len (cfg_energy_len[3]),
    .cfg_seg_ch     (cfg_seg_ch[3]),
    .cfg_seg_offset (cfg_seg_offset[3]),
    .cfg_arm        (arm[3]),
    .sts_ack        (sts_ack[3]),
    .sts_busy       (sts_busy[3]),
    .sts_count      (sts_count[3]),
    .rd_req         (rd_req[3]),
    .rd_addr        (ring_addr[3]),
    .rd_ack         (rd_ack[3]),
    .rd_err         (rd_err[3]),
    .rd_data        (rd_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (2'd0),
    .scan_out       ()
  );

  // segment writers, arbiters and banks
  wce_seg_writer u_writer0 (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_domain_n),
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_domain_n),
    .qtr_phase   (qtr_phase),
    .seg_valid   (seg_valid[0]),
    .seg_data    (seg_data[0]),
    .seg_last    (seg_last[0]),
    .seg_ready   (seg_ready[0]),
    .write_valid (write_valid[0]),
    .write_addr  (write_addr[0]),
    .write_data  (write_data[0]),
    .write_taken (write_taken[0]),
    .slot_avail  (slot_avail[0]),
    .slot_index  (slot_index[0]),
    .slot_done   (slot_done[0])
  );

  wce_seg_writer u_writer1 (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_domain_n),
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_domain_n),
    .qtr_phase   (qtr_phase),
    .seg_valid   (seg_valid[1]),
    .seg_data    (seg_data[1]),
    .seg_last    (seg_last[1]),
    .seg_ready   (seg_ready[1]),
    .write_valid (write_valid[1]),
    .write_addr  (write_addr[1]),
    .write_data  (write_data[1]),
    .write_taken (write_taken[1]),
    .slot_avail  (slot_avail[1]),
    .slot_index  (slot_index[1]),
    .slot_done   (slot_done[1])
  );

  wce_seg_writer u_writer2 (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_domain_n),
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_domain_n),
    .qtr_phase   (qtr_phase),
    .seg_valid   (seg_valid[2]),
    .seg_data    (seg_data[2]),
    .seg_last    (seg_last[2]),
    .seg_ready   (seg_ready[2]),
    .write_valid (write_valid[2]),
    .write_addr  (write_addr[2]),
    .write_data  (write_data[2]),
    .write_taken (write_taken[2]),
    .slot_avail  (slot_avail[2]),
    .slot_index  (slot_index[2]),
    .slot_done   (slot_done[2])
  );

  wce_seg_writer u_writer3 (
    .clk_half    (clk_half),
    .rst_half_n  (rst_half_domain_n),
    .clk_qtr     (clk_qtr),
    .rst_qtr_n   (rst_qtr_domain_n),
    .qtr_phase   (qtr_phase),
    .seg_valid   (seg_valid[3]),
    .seg_data    (seg_data[3]),
    .seg_last    (seg_last[3]),
    .seg_ready   (seg_ready[3]),
    .write_valid (write_valid[3]),
    .write_addr  (write_addr[3]),
    .write_data  (write_data[3]),
    .write_taken (write_taken[3]),
    .slot_avail  (slot_avail[3]),
    .slot_index  (slot_index[3]),
    .slot_done   (slot_done[3])
  );

  wce_bank_arbiter u_arbiter0 (
    .fit_read     (bank_rd[0]),
    .fit_addr     (bank_addr),
    .write_valid  (write_valid[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .write_taken  (write_taken[0]),
    .bank_en      (bank_en[0]),
    .bank_wr      (bank_wr[0]),
    .bank_addr    (bank_port_addr[0]),
    .bank_wr_data (bank_wr_data[0])
  );

  wce_bank_arbiter u_arbiter1 (
    .fit_read     (bank_rd[1]),
    .fit_addr     (bank_addr),
    .write_valid  (write_valid[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .write_taken  (write_taken[1]),
    .bank_en      (bank_en[1]),
    .bank_wr      (bank_wr[1]),
    .bank_addr    (bank_port_addr[1]),
    .bank_wr_data (bank_wr_data[1])
  );

  wce_bank_arbiter u_arbiter2 (
    .fit_read     (bank_rd[2]),
    .fit_addr     (bank_addr),
    .write_valid  (write_valid[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2]),
    .write_taken  (write_taken[2]),
    .bank_en      (bank_en[2]),
    .bank_wr      (bank_wr[2]),
    .bank_addr    (bank_port_addr[2]),
    .bank_wr_data (bank_wr_data[2])
  );

  wce_bank_arbiter u_arbiter3 (
    .fit_read     (bank_rd[3]),
    .fit_addr     (bank_addr),
    .write_valid  (write_valid[3]),
    .write_addr   (write_addr[3]),
    .write_data   (write_data[3]),
    .write_taken  (write_taken[3]),
    .bank_en      (bank_en[3]),
    .bank_wr      (bank_wr[3]),
    .bank_addr    (bank_port_addr[3]),
    .bank_wr_data (bank_wr_data[3])
  );

  wce_bank_ram u_bank0 (
    .clk     (clk_qtr),
    .en      (bank_en[0]),
    .wr      (bank_wr[0]),
    .addr    (bank_port_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_data (bank_rd_data[0]),
    .scan_en (scan_en)
  );

  wce_bank_ram u_bank1 (
    .clk     (clk_qtr),
    .en      (bank_en[1]),
    .wr      (bank_wr[1]),
    .addr    (bank_port_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_data (bank_rd_data[1]),
    .scan_en (scan_en)
  );

  wce_bank_ram u_bank2 (
    .clk     (clk_qtr),
    .en      (bank_en[2]),
    .wr      (bank_wr[2]),
    .addr    (bank_port_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_data (bank_rd_data[2]),
    .scan_en (scan_en)
  );

  wce_bank_ram u_bank3 (
    .clk     (clk_qtr),
    .en      (bank_en[3]),
    .wr      (bank_wr[3]),
    .addr    (bank_port_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_data (bank_rd_data[3]),
    .scan_en (scan_en)
  );

  // fit
  wce_fit #(
    .FIT_LANES (FIT_LANES)
  ) u_fit (
    .clk          (clk_qtr),
    .rst_n        (rst_qtr_domain_n),
    .slot_avail   (slot_avail),
    .slot_index   (slot_index),
    .slot_done    (slot_done),
    .bank_rd      (bank_rd),
    .bank_addr    (bank_addr),
    .bank_rd_data (bank_rd_data),
    .res_valid    (fit_valid),
    .res_ready    (fit_ready),
    .res_position (fit_position),
    .res_meas     (fit_meas),
    .res_a1       (fit_a1),
    .res_a2       (fit_a2),
    .res_c        (fit_c),
    .res_radius   (fit_radius),
    .res_freq     (fit_freq),
    .res_decay    (fit_decay),
    .res_flags    (fit_flags)
  );

  // result path
  wce_formatter u_formatter (
    .clk          (clk_qtr),
    .rst_n        (rst_qtr_domain_n),
    .res_valid    (fit_valid),
    .res_ready    (fit_ready),
    .res_position (fit_position),
    .res_meas     (fit_meas),
    .res_a1       (fit_a1),
    .res_a2       (fit_a2),
    .res_c        (fit_c),
    .res_radius   (fit_radius),
    .res_freq     (fit_freq),
    .res_decay    (fit_decay),
    .res_flags    (fit_flags),
    .room         (room),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .fifo_data    (fifo_data)
  );

  wce_result_fifo u_fifo (
    .clk_write   (clk_qtr),
    .rst_write_n (rst_fifo_write_n),
    .write       (fifo_write),
    .write_word  (fifo_word),
    .write_data  (fifo_data),
    .room        (room),
    .ram_wr_en   (ram_wr_en),
    .ram_wr_addr (ram_wr_addr),
    .ram_wr_data (ram_wr_data),
    .clk_read    (hclk_root),
    .rst_read_n  (rst_fifo_read_n),
    .record_done (record_done),
    .published   (published),
    .records     (records)
  );

  wce_result_ram u_result_ram (
    .wr_clk  (clk_qtr),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (hclk_root),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data),
    .scan_en (scan_en)
  );

  wce_result_stream u_stream (
    .clk         (hclk_root),
    .rst_n       (rst_host_n),
    .published   (published),
    .record_done (record_done),
    .ram_rd_en   (ram_rd_en),
    .ram_rd_addr (ram_rd_addr),
    .ram_rd_data (ram_rd_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_ready   (res_ready)
  );

  // host side
  wce_ahb_slave u_ahb (
    .hclk              (hclk_root),
    .rst_bus_n         (rst_bus_n),
    .rst_host_n        (rst_host_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .reg_write         (reg_write),
    .reg_global        (reg_global),
    .reg_position      (reg_position),
    .reg_index         (reg_index),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .arm               (arm),
    .ack               (ack),
    .acquisition_ready (acquisition_ready),
    .ring_start        (ring_start),
    .ring_advance      (ring_advance),
    .ring_done         (ring_done),
    .ring_error        (ring_error),
    .ring_data         (ring_data)
  );

  wce_regs u_regs (
    .clk               (hclk_root),
    .rst_n             (rst_host_n),
    .scan_en           (scan_en),
    .write             (reg_write),
    .global_reg        (reg_global),
    .position          (reg_position),
    .index             (reg_index),
    .write_data        (reg_write_data),
    .ring_advance      (ring_advance),
    .read_data         (reg_read_data),
    .acquisition_ready (acquisition_ready),
    .records           (records),
    .sts_ack           (sts_ack),
    .sts_busy          (sts_busy),
    .sts_count         (sts_count),
    .arm               (arm),
    .ack               (ack),
    .cfg_offset        (cfg_offset),
    .cfg_gain          (cfg_gain),
    .cfg_final         (cfg_final),
    .cfg_level         (cfg_level),
    .cfg_slope         (cfg_slope),
    .cfg_trig_ch       (cfg_trig_ch),
    .cfg_trig_fall     (cfg_trig_fall),
    .cfg_pre           (cfg_pre),
    .cfg_lead          (cfg_lead),
    .cfg_energy_len    (cfg_energy_len),
    .cfg_seg_ch        (cfg_seg_ch),
    .cfg_seg_offset    (cfg_seg_offset),
    .ring_addr         (ring_addr)
  );

  wce_ring_host u_ring (
    .clk      (hclk_root),
    .rst_n    (rst_host_n),
    .start    (ring_start),
    .position (reg_position),
    .rd_req   (rd_req),
    .rd_ack   (rd_ack),
    .rd_err   (rd_err),
    .rd_data  (rd_data),
    .done     (ring_done),
    .error    (ring_error),
    .data     (ring_data)
  );

endmodule
