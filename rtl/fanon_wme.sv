module fanon_wme
  import wme_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 168
) (
  // clocks and resets
  input  logic                core_clk,
  input  logic                regs_phase,
  input  logic                core_rst_n,
  input  logic                regs_rst_n,
  input  logic                tck,

  // device dma, axi4 write slave
  input  logic                dev_awvalid,
  output logic                dev_awready,
  input  logic [ID_W-1:0]     dev_awid,
  input  logic [ADDR_W-1:0]   dev_awaddr,
  input  logic [LEN_W-1:0]    dev_awlen,
  input  logic [2:0]          dev_awsize,
  input  logic [1:0]          dev_awburst,
  input  logic [3:0]          dev_awcache,
  input  logic [2:0]          dev_awprot,
  input  logic [FN_W-1:0]     dev_awuser,
  input  logic                dev_wvalid,
  output logic                dev_wready,
  input  logic [DATA_W-1:0]   dev_wdata,
  input  logic [STRB_W-1:0]   dev_wstrb,
  input  logic                dev_wlast,
  output logic                dev_bvalid,
  input  logic                dev_bready,
  output logic [ID_W-1:0]     dev_bid,
  output logic [1:0]          dev_bresp,

  // memory fabric, axi4 write master
  output logic                mem_awvalid,
  input  logic                mem_awready,
  output logic [ID_W-1:0]     mem_awid,
  output logic [ADDR_W-1:0]   mem_awaddr,
  output logic [LEN_W-1:0]    mem_awlen,
  output logic [2:0]          mem_awsize,
  output logic [1:0]          mem_awburst,
  output logic [3:0]          mem_awcache,
  output logic [2:0]          mem_awprot,
  output logic [FN_W-1:0]     mem_awuser,
  output logic                mem_wvalid,
  input  logic                mem_wready,
  output logic [DATA_W-1:0]   mem_wdata,
  output logic [STRB_W-1:0]   mem_wstrb,
  output logic                mem_wlast,
  input  logic                mem_bvalid,
  output logic                mem_bready,
  input  logic [ID_W-1:0]     mem_bid,
  input  logic [1:0]          mem_bresp,

  // mirror stream to the rdma transport
  output logic                mir_valid,
  input  logic                mir_ready,
  output logic [DATA_W-1:0]   mir_data,
  output logic [STRB_W-1:0]   mir_strb,
  output logic [HDR_W-1:0]    mir_hdr,
  output logic [2:0]          mir_size,
  output logic [1:0]          mir_burst,
  output logic                mir_sop,
  output logic                mir_eop,

  // cumulative remote acknowledgments
  input  logic                rack_valid,
  input  logic [QP_W-1:0]     rack_qp,
  input  logic [PSN_W-1:0]    rack_psn,

  // axi4-lite registers
  input  logic                csr_awvalid,
  output logic                csr_awready,
  input  logic [11:0]         csr_awaddr,
  input  logic                csr_wvalid,
  output logic                csr_wready,
  input  logic [31:0]         csr_wdata,
  input  logic [3:0]          csr_wstrb,
  output logic                csr_bvalid,
  input  logic                csr_bready,
  output logic [1:0]          csr_bresp,
  input  logic                csr_arvalid,
  output logic                csr_arready,
  input  logic [11:0]         csr_araddr,
  output logic                csr_rvalid,
  input  logic                csr_rready,
  output logic [31:0]         csr_rdata,
  output logic [1:0]          csr_rresp,
  output logic                csr_irq,

  // test access port
  input  logic                tap_trst_n,
  input  logic                tap_tms,
  input  logic                tap_tdi,
  output logic                tap_tdo,
  output logic                tap_tdo_en,

  // scan
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // clocks and resets
  logic regs_clk;
  logic core_rst_sync_n;
  logic core_rst_relay_n;
  logic regs_rst_sync_n;
  logic test_mode;

  // device intake
  logic intake_open;
  logic ing_aw_valid;
  logic ing_aw_ready;
  logic [ID_W-1:0] ing_aw_id;
  logic [ADDR_W-1:0] ing_aw_addr;
  logic [LEN_W-1:0] ing_aw_len;
  logic [2:0] ing_aw_size;
  logic [1:0] ing_aw_burst;
  logic [3:0] ing_aw_cache;
  logic [2:0] ing_aw_prot;
  logic [FN_W-1:0] ing_aw_user;
  logic ing_w_valid;
  logic ing_w_ready;
  logic [DATA_W-1:0] ing_w_data;
  logic [STRB_W-1:0] ing_w_strb;
  logic ing_w_last;
  logic ret_b_valid;
  logic ret_b_ready;
  logic [ID_W-1:0] ret_b_id;
  logic [1:0] ret_b_resp;
  logic ingress_idle;

  // descriptor and psn lookups
  logic lk_valid;
  logic [FN_W-1:0] lk_fn;
  logic lk_rvalid;
  logic [DESC_W-1:0] lk_desc;
  logic lk_enable;
  logic ps_rd_valid;
  logic [QP_W-1:0] ps_rd_qp;
  logic ps_rd_rvalid;
  logic [PSN_W-1:0] ps_rd_psn;
  logic ps_wr_valid;
  logic [QP_W-1:0] ps_wr_qp;
  logic [PSN_W-1:0] ps_wr_psn;
  logic ps_hold;

  // ordering hazard query
  logic hz_valid;
  logic [PAGE_HASH_W-1:0] hz_page;
  logic [ID_W-1:0] hz_id;
  logic hz_hit;

  // allocation at I4
  logic trk_ready;
  logic [TAG_W-1:0] trk_tag;
  logic fab_aw_ready;
  logic hq_ready;
  logic [RING_W:0] ring_free;
  logic route_ready;
  logic alloc_valid;
  logic [TAG_W-1:0] alloc_tag;
  logic [ID_W-1:0] alloc_id;
  logic [ADDR_W-1:0] alloc_addr;
  logic [LEN_W-1:0] alloc_len;
  logic [2:0] alloc_size;
  logic [1:0] alloc_burst;
  logic [3:0] alloc_cache;
  logic [2:0] alloc_prot;
  logic [FN_W-1:0] alloc_fn;
  logic alloc_mirror;
  logic [QP_W-1:0] alloc_qp;
  logic [PSN_W-1:0] alloc_psn;
  logic [ADDR_W-1:0] alloc_raddr;
  logic [KEY_W-1:0] alloc_key;
  logic intercept_idle;

  // w beat fan-out
  logic fw_valid;
  logic fw_ready;
  logic [DATA_W-1:0] fw_data;
  logic [STRB_W-1:0] fw_strb;
  logic fw_last;
  logic sw_valid;
  logic sw_ready;
  logic [DATA_W-1:0] sw_data;
  logic [STRB_W-1:0] sw_strb;
  logic sw_offer;
  logic dup_idle;
  logic ev_beat;

  // fabric b path
  logic fb_valid;
  logic [ID_W-1:0] fb_id;
  logic [1:0] fb_resp;
  logic fabric_idle;
  logic lb_valid;
  logic [TAG_W-1:0] lb_tag;
  logic [1:0] lb_resp;
  logic ev_unexpected_b;

  // tracker and retire
  logic [TRACKER_ENTRIES-1:0] trk_done;
  logic [2*TRACKER_ENTRIES-1:0] trk_resp;
  logic trk_empty;
  logic [TAG_W:0] trk_count;
  logic free_valid;
  logic [TAG_W-1:0] free_tag;
  logic cr_ren;
  logic [TAG_W-1:0] cr_raddr;
  logic [CMPL_W-1:0] cr_rdata;
  logic ev_rack;
  logic ev_bresp_error;

  // staging ring and mirror stream
  logic st_valid;
  logic st_ready;
  logic [DATA_W-1:0] st_data;
  logic [STRB_W-1:0] st_strb;
  logic staging_idle;
  logic hdr_idle;

  // register access to the tables
  logic dt_req;
  logic dt_write;
  logic [FN_W-1:0] dt_index;
  logic [DESC_W-1:0] dt_wdata;
  logic dt_en_write;
  logic dt_en_value;
  logic dt_done;
  logic [DESC_W-1:0] dt_rdata;
  logic dt_en_rdata;
  logic dt_busy;
  logic pt_req;
  logic pt_write;
  logic [QP_W-1:0] pt_index;
  logic [PSN_W-1:0] pt_wdata;
  logic pt_done;
  logic [PSN_W-1:0] pt_rdata;
  logic pt_busy;
  logic csr_port_open;

  // memory bist
  logic bist_req;
  logic bist_run;
  logic bist_clear;
  logic bist_we;
  logic bist_re;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic bist_value;
  logic [BIST_MACROS-1:0] bist_fail;
  logic bist_busy;
  logic bist_ack;
  logic bist_done;
  logic bist_refused;
  logic bist_outcome;
  logic [BIST_MACROS-1:0] bist_fail_flags;
  logic engine_idle;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  wme_clk_div u_clk_div (
    .core_clk   (core_clk),
    .regs_phase (regs_phase),
    .scan_en    (scan_en),
    .regs_clk   (regs_clk)
  );

  wme_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  wme_reset_sync u_regs_rst_sync (
    .clk       (regs_clk),
    .rst_in_n  (regs_rst_n),
    .rst_out_n (regs_rst_sync_n)
  );

  // device port
  wme_dev_ingress u_ingress (
    .core_clk     (core_clk),
    .rst_n        (core_rst_relay_n),
    .test_mode    (test_mode),
    .intake_open  (intake_open),
    .dev_awvalid  (dev_awvalid),
    .dev_awready  (dev_awready),
    .dev_awid     (dev_awid),
    .dev_awaddr   (dev_awaddr),
    .dev_awlen    (dev_awlen),
    .dev_awsize   (dev_awsize),
    .dev_awburst  (dev_awburst),
    .dev_awcache  (dev_awcache),
    .dev_awprot   (dev_awprot),
    .dev_awuser   (dev_awuser),
    .dev_wvalid   (dev_wvalid),
    .dev_wready   (dev_wready),
    .dev_wdata    (dev_wdata),
    .dev_wstrb    (dev_wstrb),
    .dev_wlast    (dev_wlast),
    .dev_bvalid   (dev_bvalid),
    .dev_bready   (dev_bready),
    .dev_bid      (dev_bid),
    .dev_bresp    (dev_bresp),
    .aw_valid     (ing_aw_valid),
    .aw_ready     (ing_aw_ready),
    .aw_id        (ing_aw_id),
    .aw_addr      (ing_aw_addr),
    .aw_len       (ing_aw_len),
    .aw_size      (ing_aw_size),
    .aw_burst     (ing_aw_burst),
    .aw_cache     (ing_aw_cache),
    .aw_prot      (ing_aw_prot),
    .aw_user      (ing_aw_user),
    .w_valid      (ing_w_valid),
    .w_ready      (ing_w_ready),
    .w_data       (ing_w_data),
    .w_strb       (ing_w_strb),
    .w_last       (ing_w_last),
    .b_valid      (ret_b_valid),
    .b_ready      (ret_b_ready),
    .b_id         (ret_b_id),
    .b_resp       (ret_b_resp),
    .idle         (ingress_idle)
  );

  // intercept pipeline
  wme_intercept u_intercept (
    .core_clk     (core_clk),
    .rst_n        (core_rst_relay_n),
    .aw_valid     (ing_aw_valid),
    .aw_ready     (ing_aw_ready),
    .aw_id        (ing_aw_id),
    .aw_addr      (ing_aw_addr),
    .aw_len       (ing_aw_len),
    .aw_size      (ing_aw_size),
    .aw_burst     (ing_aw_burst),
    .aw_cache     (ing_aw_cache),
    .aw_prot      (ing_aw_prot),
    .aw_user      (ing_aw_user),
    .lk_valid     (lk_valid),
    .lk_fn        (lk_fn),
    .lk_rvalid    (lk_rvalid),
    .lk_desc      (lk_desc),
    .lk_enable    (lk_enable),
    .ps_rd_valid  (ps_rd_valid),
    .ps_rd_qp     (ps_rd_qp),
    .ps_rd_rvalid (ps_rd_rvalid),
    .ps_rd_psn    (ps_rd_psn),
    .ps_wr_valid  (ps_wr_valid),
    .ps_wr_qp     (ps_wr_qp),
    .ps_wr_psn    (ps_wr_psn),
    .ps_hold      (ps_hold),
    .hz_valid     (hz_valid),
    .hz_page      (hz_page),
    .hz_id        (hz_id),
    .hz_hit       (hz_hit),
    .trk_ready    (trk_ready),
    .trk_tag      (trk_tag),
    .fab_aw_ready (fab_aw_ready),
    .hq_ready     (hq_ready),
    .ring_free    (ring_free),
    .route_ready  (route_ready),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .alloc_id     (alloc_id),
    .alloc_addr   (alloc_addr),
    .alloc_len    (alloc_len),
    .alloc_size   (alloc_size),
    .alloc_burst  (alloc_burst),
    .alloc_cache  (alloc_cache),
    .alloc_prot   (alloc_prot),
    .alloc_fn     (alloc_fn),
    .alloc_mirror (alloc_mirror),
    .alloc_qp     (alloc_qp),
    .alloc_psn    (alloc_psn),
    .alloc_raddr  (alloc_raddr),
    .alloc_key    (alloc_key),
    .idle         (intercept_idle)
  );

  wme_desc_table u_desc_table (
    .core_clk    (core_clk),
    .rst_n       (core_rst_relay_n),
    .test_mode   (test_mode),
    .lk_valid    (lk_valid),
    .lk_fn       (lk_fn),
    .lk_rvalid   (lk_rvalid),
    .lk_desc     (lk_desc),
    .lk_enable   (lk_enable),
    .csr_req     (dt_req),
    .csr_write   (dt_write),
    .csr_index   (dt_index),
    .csr_wdata   (dt_wdata),
    .csr_en_write(dt_en_write),
    .csr_en_value(dt_en_value),
    .csr_done    (dt_done),
    .csr_rdata   (dt_rdata),
    .csr_en_rdata(dt_en_rdata),
    .busy        (dt_busy),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_fail   (bist_fail[1:0])
  );

  wme_seq_table u_seq_table (
    .core_clk    (core_clk),
    .rst_n       (core_rst_relay_n),
    .test_mode   (test_mode),
    .rd_valid    (ps_rd_valid),
    .rd_qp       (ps_rd_qp),
    .rd_rvalid   (ps_rd_rvalid),
    .rd_psn      (ps_rd_psn),
    .wr_valid    (ps_wr_valid),
    .wr_qp       (ps_wr_qp),
    .wr_psn      (ps_wr_psn),
    .hold        (ps_hold),
    .csr_req     (pt_req),
    .csr_write   (pt_write),
    .csr_index   (pt_index),
    .csr_wdata   (pt_wdata),
    .csr_done    (pt_done),
    .csr_rdata   (pt_rdata),
    .busy        (pt_busy),
    .bist_run    (bist_run),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_fail   (bist_fail[2])
  );

  // w beats to the fabric and to staging
  wme_dup u_dup (
    .core_clk    (core_clk),
    .rst_n       (core_rst_relay_n),
    .rt_valid    (alloc_valid),
    .rt_mirror   (alloc_mirror),
    .rt_len      (alloc_len),
    .route_ready (route_ready),
    .w_valid     (ing_w_valid),
    .w_ready     (ing_w_ready),
    .w_data      (ing_w_data),
    .w_strb      (ing_w_strb),
    .w_last      (ing_w_last),
    .fw_valid    (fw_valid),
    .fw_ready    (fw_ready),
    .fw_data     (fw_data),
    .fw_strb     (fw_strb),
    .fw_last     (fw_last),
    .sw_valid    (sw_valid),
    .sw_ready    (sw_ready),
    .sw_data     (sw_data),
    .sw_strb     (sw_strb),
    .sw_offer    (sw_offer),
    .ev_beat     (ev_beat),
    .idle        (dup_idle)
  );

  wme_fabric_master u_fabric (
    .core_clk    (core_clk),
    .rst_n       (core_rst_relay_n),
    .test_mode   (test_mode),
    .aw_push     (alloc_valid),
    .aw_id       (alloc_id),
    .aw_addr     (alloc_addr),
    .aw_len      (alloc_len),
    .aw_size     (alloc_size),
    .aw_burst    (alloc_burst),
    .aw_cache    (alloc_cache),
    .aw_prot     (alloc_prot),
    .aw_user     (alloc_fn),
    .aw_ready    (fab_aw_ready),
    .w_valid     (fw_valid),
    .w_ready     (fw_ready),
    .w_data      (fw_data),
    .w_strb      (fw_strb),
    .w_last      (fw_last),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_awid    (mem_awid),
    .mem_awaddr  (mem_awaddr),
    .mem_awlen   (mem_awlen),
    .mem_awsize  (mem_awsize),
    .mem_awburst (mem_awburst),
    .mem_awcache (mem_awcache),
    .mem_awprot  (mem_awprot),
    .mem_awuser  (mem_awuser),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_wlast   (mem_wlast),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_bid     (mem_bid),
    .mem_bresp   (mem_bresp),
    .fb_valid    (fb_valid),
    .fb_id       (fb_id),
    .fb_resp     (fb_resp),
    .idle        (fabric_idle)
  );

  wme_id_order #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_id_order (
    .core_clk      (core_clk),
    .rst_n         (core_rst_relay_n),
    .push_valid    (alloc_valid),
    .push_id       (alloc_id),
    .push_tag      (alloc_tag),
    .fb_valid      (fb_valid),
    .fb_id         (fb_id),
    .fb_resp       (fb_resp),
    .lb_valid      (lb_valid),
    .lb_tag        (lb_tag),
    .lb_resp       (lb_resp),
    .ev_unexpected (ev_unexpected_b)
  );

  // outstanding writes and in-order completion
  wme_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .rack_valid   (rack_valid),
    .rack_qp      (rack_qp),
    .rack_psn     (rack_psn),
    .alloc_valid  (alloc_valid),
    .alloc_mirror (alloc_mirror),
    .alloc_qp     (alloc_qp),
    .alloc_psn    (alloc_psn),
    .alloc_id     (alloc_id),
    .alloc_page   (alloc_addr[12 +: PAGE_HASH_W]),
    .alloc_ready  (trk_ready),
    .alloc_tag    (trk_tag),
    .lb_valid     (lb_valid),
    .lb_tag       (lb_tag),
    .lb_resp      (lb_resp),
    .free_valid   (free_valid),
    .free_tag     (free_tag),
    .hz_valid     (hz_valid),
    .hz_page      (hz_page),
    .hz_id        (hz_id),
    .hz_hit       (hz_hit),
    .done         (trk_done),
    .resp         (trk_resp),
    .empty        (trk_empty),
    .count        (trk_count),
    .ev_rack      (ev_rack),
    .rst_relay_n  (core_rst_relay_n)
  );

  wme_retire #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_retire (
    .core_clk    (core_clk),
    .rst_n       (core_rst_relay_n),
    .done        (trk_done),
    .resp        (trk_resp),
    .alloc_valid (alloc_valid),
    .alloc_tag   (alloc_tag),
    .free_valid  (free_valid),
    .free_tag    (free_tag),
    .cr_ren      (cr_ren),
    .cr_raddr    (cr_raddr),
    .cr_rdata    (cr_rdata),
    .b_valid     (ret_b_valid),
    .b_ready     (ret_b_ready),
    .b_id        (ret_b_id),
    .b_resp      (ret_b_resp),
    .ev_bresp_error (ev_bresp_error)
  );

  wme_cmpl_table u_cmpl_table (
    .core_clk     (core_clk),
    .test_mode    (test_mode),
    .alloc_valid  (alloc_valid),
    .alloc_tag    (alloc_tag),
    .alloc_id     (alloc_id),
    .alloc_addr   (alloc_addr),
    .alloc_len    (alloc_len),
    .alloc_size   (alloc_size),
    .alloc_burst  (alloc_burst),
    .alloc_fn     (alloc_fn),
    .alloc_mirror (alloc_mirror),
    .rd_en        (cr_ren),
    .rd_addr      (cr_raddr),
    .rd_data      (cr_rdata),
    .bist_run     (bist_run),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_fail    (bist_fail[6:3])
  );

  // staging ring and mirror stream
  wme_staging u_staging (
    .core_clk   (core_clk),
    .rst_n      (core_rst_relay_n),
    .test_mode  (test_mode),
    .rs_valid   (alloc_valid),
    .rs_mirror  (alloc_mirror),
    .rs_len     (alloc_len),
    .ring_free  (ring_free),
    .sw_valid   (sw_valid),
    .sw_ready   (sw_ready),
    .sw_data    (sw_data),
    .sw_strb    (sw_strb),
    .sw_offer   (sw_offer),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_strb    (st_strb),
    .idle       (staging_idle),
    .bist_run   (bist_run),
    .bist_clear (bist_clear),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (bist_fail[22:7])
  );

  wme_hdr_build u_hdr_build (
    .core_clk   (core_clk),
    .rst_n      (core_rst_relay_n),
    .test_mode  (test_mode),
    .push_valid (alloc_valid),
    .push_mirror(alloc_mirror),
    .push_raddr (alloc_raddr),
    .push_key   (alloc_key),
    .push_psn   (alloc_psn),
    .push_qp    (alloc_qp),
    .push_size  (alloc_size),
    .push_burst (alloc_burst),
    .push_len   (alloc_len),
    .hq_ready   (hq_ready),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_strb    (st_strb),
    .mir_valid  (mir_valid),
    .mir_ready  (mir_ready),
    .mir_data   (mir_data),
    .mir_strb   (mir_strb),
    .mir_hdr    (mir_hdr),
    .mir_size   (mir_size),
    .mir_burst  (mir_burst),
    .mir_sop    (mir_sop),
    .mir_eop    (mir_eop),
    .idle       (hdr_idle)
  );

  // registers and counters, with their window on the tables beside the tables
  logic window_load_desc;
  logic window_load_psn;
  logic window_load_enable;
  logic [DESC_W/32-1:0] window_write_word;
  logic [31:0] window_write_data;
  logic [3:0] window_write_strb;
  logic [$clog2(DESC_W/32)-1:0] window_read_word;
  logic [31:0] window_read_data;
  logic window_hold_enable;
  logic window_done;

  wme_table_window u_table_window (
    .regs_clk    (regs_clk),
    .regs_rst_n  (regs_rst_sync_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_relay_n),
    .load_desc   (window_load_desc),
    .load_psn    (window_load_psn),
    .load_enable (window_load_enable),
    .write_word  (window_write_word),
    .write_data  (window_write_data),
    .write_strb  (window_write_strb),
    .read_word   (window_read_word),
    .read_data   (window_read_data),
    .hold_enable (window_hold_enable),
    .done_q      (window_done),
    .dt_done     (dt_done),
    .dt_rdata    (dt_rdata),
    .dt_en_rdata (dt_en_rdata),
    .dt_wdata    (dt_wdata),
    .pt_done     (pt_done),
    .pt_rdata    (pt_rdata),
    .pt_wdata    (pt_wdata)
  );

  wme_csr u_csr (
    .regs_clk        (regs_clk),
    .regs_rst_n      (regs_rst_sync_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_relay_n),
    .test_mode       (test_mode),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_bresp       (csr_bresp),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_irq         (csr_irq),
    .port_open       (csr_port_open),
    .dt_req          (dt_req),
    .dt_write        (dt_write),
    .dt_index        (dt_index),
    .dt_en_write     (dt_en_write),
    .dt_en_value     (dt_en_value),
    .pt_req          (pt_req),
    .pt_write        (pt_write),
    .pt_index        (pt_index),
    .window_load_desc   (window_load_desc),
    .window_load_psn    (window_load_psn),
    .window_load_enable (window_load_enable),
    .window_write_word  (window_write_word),
    .window_write_data  (window_write_data),
    .window_write_strb  (window_write_strb),
    .window_read_word   (window_read_word),
    .window_read_data   (window_read_data),
    .window_hold_enable (window_hold_enable),
    .window_done        (window_done),
    .ev_alloc        (alloc_valid),
    .ev_mirror       (alloc_mirror),
    .ev_beat         (ev_beat),
    .ev_bresp        (free_valid),
    .ev_bresp_error  (ev_bresp_error),
    .ev_rack         (ev_rack),
    .ev_unexpected_b (ev_unexpected_b),
    .engine_idle     (engine_idle),
    .trk_count       (trk_count),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_outcome    (bist_outcome),
    .bist_fail_flags (bist_fail_flags)
  );

  // memory bist and test access
  wme_mbist u_mbist (
    .core_clk        (core_clk),
    .rst_n           (core_rst_relay_n),
    .bist_req_tck    (bist_req),
    .port_open       (csr_port_open),
    .engine_idle     (engine_idle),
    .intake_open     (intake_open),
    .ingress_idle    (ingress_idle),
    .intercept_idle  (intercept_idle),
    .dup_idle        (dup_idle),
    .fabric_idle     (fabric_idle),
    .trk_empty       (trk_empty),
    .staging_idle    (staging_idle),
    .hdr_idle        (hdr_idle),
    .dt_busy         (dt_busy),
    .pt_busy         (pt_busy),
    .bist_run        (bist_run),
    .bist_clear      (bist_clear),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_fail       (bist_fail),
    .busy            (bist_busy),
    .ack             (bist_ack),
    .done            (bist_done),
    .refused         (bist_refused),
    .outcome         (bist_outcome),
    .fail_flags      (bist_fail_flags)
  );

  wme_tap u_tap (
    .tck             (tck),
    .trst_n          (tap_trst_n),
    .tms             (tap_tms),
    .tdi             (tap_tdi),
    .tdo             (tap_tdo),
    .tdo_en          (tap_tdo_en),
    .test_mode       (test_mode),
    .bist_req        (bist_req),
    .bist_ack_core   (bist_ack),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail_flags (bist_fail_flags)
  );

endmodule
