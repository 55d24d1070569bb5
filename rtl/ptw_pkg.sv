// ============================================================================
// ptw_pkg.sv : field layouts and sizes shared by all units
// ============================================================================

package ptw_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS        = 4;
  localparam int SLICES       = 4;
  localparam int ACK_PORTS    = 36;
  localparam int VA_W         = 48;
  localparam int PA_W         = 48;
  localparam int VPN_W        = 36;
  localparam int CTX_W        = 9;
  localparam int TAG_W        = 16;
  localparam int ACC_W        = 2;
  localparam int SEQ_W        = 16;
  localparam int SETS         = 256;
  localparam int WAYS         = 4;
  localparam int WC_TAG_W     = 26;
  localparam int MAX_WALKERS  = 12;
  localparam int WALKER_ID_W  = 4;
  localparam int AXI_ID_W     = 6;
  localparam int SD_SLOTS     = 8;
  localparam int ACK_COUNT_W  = 4;

  // --------------------------------------------------------------------------
  // Request port word (req{k}_data)
  // --------------------------------------------------------------------------
  localparam int REQ_W        = 96;
  localparam int REQ_VA_LSB   = 0;    // [47:0]  virtual address, [11:0] not used
  localparam int REQ_CTX_LSB  = 48;   // [56:48] context number
  localparam int REQ_TAG_LSB  = 57;   // [72:57] requester tag
  localparam int REQ_ACC_LSB  = 73;   // [74:73] access type
                                      // [95:75] reserved, ignored

  // --------------------------------------------------------------------------
  // Response port word (rsp{k}_data)
  // --------------------------------------------------------------------------
  localparam int RSP_W          = 80;
  localparam int RSP_TAG_LSB    = 0;   // [15:0]  requester tag
  localparam int RSP_PPN_LSB    = 16;  // [51:16] physical page number
  localparam int RSP_ATTR_LSB   = 52;  // [63:52] attributes, leaf entry [63:52]
  localparam int RSP_STATUS_LSB = 64;  // [65:64] status
  localparam int RSP_HIT_LSB    = 66;  // [66]    served from the walk cache
  localparam int RSP_SLICE_LSB  = 67;  // [68:67] slice that served it
  localparam int RSP_ACC_LSB    = 69;  // [70:69] access type, echoed
  localparam int RSP_CTX_LSB    = 71;  // [79:71] context number, echoed

  localparam logic [1:0] ST_OK          = 2'd0;
  localparam logic [1:0] ST_XLATE_FAULT = 2'd1;
  localparam logic [1:0] ST_BUS_ERROR   = 2'd2;
  localparam logic [1:0] ST_CTX_FAULT   = 2'd3;

  // --------------------------------------------------------------------------
  // Request as carried from a port to a slice (61 bits)
  // vpn[1:0] is dropped because the slice recovers it from its own number.
  // --------------------------------------------------------------------------
  localparam int SREQ_W        = 61;
  localparam int SREQ_VPN_LSB  = 0;    // [33:0]  vpn[35:2]
  localparam int SREQ_CTX_LSB  = 34;   // [42:34] context
  localparam int SREQ_TAG_LSB  = 43;   // [58:43] tag
  localparam int SREQ_ACC_LSB  = 59;   // [60:59] access type

  // --------------------------------------------------------------------------
  // Shootdown as broadcast to the slices and on inv_data
  // --------------------------------------------------------------------------
  localparam int INV_W          = 96;
  localparam int INV_VPN_LSB    = 0;   // [35:0]  virtual page number
  localparam int INV_CTX_LSB    = 36;  // [44:36] context
  localparam int INV_SCOPE_LSB  = 45;  // [46:45] scope
  localparam int INV_SEQ_LSB    = 47;  // [62:47] sequence number
  localparam int INV_ID_LSB     = 63;  // [70:63] packet id from cfg_in
                                       // [95:71] reserved, driven 0
  localparam int SD_W           = 63;  // slice copy: inv_data[62:0]

  localparam logic [1:0] SCOPE_PAGE = 2'd0;
  localparam logic [1:0] SCOPE_CTX  = 2'd1;
  localparam logic [1:0] SCOPE_ALL  = 2'd2;

  // --------------------------------------------------------------------------
  // Walk cache word (one way, 128 bits)
  // --------------------------------------------------------------------------
  localparam int WC_VALID_BIT = 0;     // [0]      valid
  localparam int WC_CTX_LSB   = 1;     // [9:1]    context
  localparam int WC_TAG_LSB   = 10;    // [35:10]  vpn[35:10]
  localparam int WC_PTE_LSB   = 36;    // [99:36]  leaf entry
                                       // [127:100] written 0, not read

  // --------------------------------------------------------------------------
  // Configuration packets (cfg_in, cfg_out), header beat fields
  // --------------------------------------------------------------------------
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_CTX_WRITE = 8'h03;
  localparam logic [7:0] OP_CTX_READ  = 8'h04;
  localparam logic [7:0] OP_SHOOTDOWN = 8'h10;
  localparam logic [7:0] OP_ACK       = 8'h81;
  localparam logic [7:0] OP_READ_DATA = 8'h82;
  localparam logic [7:0] OP_SD_DONE   = 8'h90;
  localparam logic [7:0] OP_SD_BUSY   = 8'h91;

  localparam logic [1:0] RES_OK      = 2'd0;
  localparam logic [1:0] RES_REFUSED = 2'd1;
  localparam logic [1:0] RES_ERROR   = 2'd2;

  // --------------------------------------------------------------------------
  // Registers (index in header bits [27:16])
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h001;
  localparam logic [11:0] REG_ACK_CLEAR   = 12'h002;
  localparam logic [11:0] REG_PROTO_ERROR = 12'h003;
  localparam logic [11:0] REG_ACK_COUNT0  = 12'h004;
  localparam logic [11:0] REG_ACK_COUNT1  = 12'h005;
  localparam logic [11:0] REG_ACK_COUNT2  = 12'h006;
  localparam logic [11:0] REG_STATUS      = 12'h007;

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_5054_5743;

  // --------------------------------------------------------------------------
  // Slice number of a page: vpn[1:0] folded with every higher bit pair
  // --------------------------------------------------------------------------
  function automatic logic [1:0] slice_of(input logic [VPN_W-1:0] vpn);
    logic [1:0] fold;
    fold = 2'b00;
    for (int i = 0; i < VPN_W / 2; i++) begin
      fold = fold ^ vpn[2*i +: 2];
    end
    return fold;
  endfunction

  // vpn[1:0] from the slice number and vpn[35:2]
  function automatic logic [1:0] low_bits_of(input logic [1:0] slice,
                                             input logic [VPN_W-3:0] upper);
    logic [1:0] fold;
    fold = slice;
    for (int i = 0; i < (VPN_W - 2) / 2; i++) begin
      fold = fold ^ upper[2*i +: 2];
    end
    return fold;
  endfunction

endpackage
