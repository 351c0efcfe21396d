package wme_pkg;

  // axi widths
  localparam int ID_W = 6;
  localparam int ADDR_W = 64;
  localparam int LEN_W = 8;
  localparam int DATA_W = 512;
  localparam int STRB_W = 64;
  localparam int FN_W = 8;

  // rdma header fields
  localparam int QP_W = 8;
  localparam int PSN_W = 24;
  localparam int KEY_W = 32;
  localparam int HDR_W = 128;

  // tracker and staging
  localparam int TAG_W = 8;
  localparam int SEGMENTS = 8;
  localparam int RING_BEATS = 512;
  localparam int RING_W = 9;
  localparam int BANKS = 8;
  localparam int PAGE_HASH_W = 6;

  // descriptor word, 256 bits over the two 256x128 macros
  localparam int DESC_W = 256;
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_LIMIT_LSB = 64;
  localparam int DESC_RBASE_LSB = 128;
  localparam int DESC_KEY_LSB = 192;
  localparam int DESC_QP_LSB = 224;

  // completion record, 128 bits over two 128x64 register files
  localparam int CMPL_W = 128;
  localparam int CMPL_ID_LSB = 0;
  localparam int CMPL_LEN_LSB = 6;
  localparam int CMPL_SIZE_LSB = 14;
  localparam int CMPL_BURST_LSB = 17;
  localparam int CMPL_MIRROR_LSB = 19;
  localparam int CMPL_FN_LSB = 20;
  localparam int CMPL_ADDR_LSB = 28;

  // mirror header layout
  localparam int HDR_RADDR_LSB = 0;
  localparam int HDR_KEY_LSB = 64;
  localparam int HDR_PSN_LSB = 96;
  localparam int HDR_QP_LSB = 120;

  // memory bist
  localparam int BIST_MACROS = 23;
  localparam int BIST_ADDR_W = 8;

endpackage
