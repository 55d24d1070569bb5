// ============================================================================
// ptw_ref_model.sv : reference model of translations, tables and shootdowns
// ============================================================================

`timescale 1ns/1ps

package ptw_ref_model;

  // Port encodings come from ptw_tb_pkg, not from the RTL's package.
  import ptw_tb_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic [1:0]  status;
    logic [35:0] ppn;
    logic [11:0] attr;
  } xlate_t;

  // A translation that the design may still return after the image changed:
  // until the broadcast of the first shootdown sent after the change that
  // covers the page, and, for a fault or a bus error, only to a request whose
  // page was already busy before the change.
  typedef struct {
    xlate_t value;
    longint change_cycle;
    int     killer;
    longint kill_cycle;
  } stale_t;

  class page_rec;
    logic [8:0]  ctx;
    logic [35:0] vpn;
    xlate_t      current;
    stale_t      stale [$];
    int          outstanding;
    longint      busy_start;
    longint      last_done;
    longint      sd_boundary;
    function new(logic [8:0] c, logic [35:0] v);
      ctx         = c;
      vpn         = v;
      outstanding = 0;
      busy_start  = 0;
      last_done   = -1;
      sd_boundary = -1;
    endfunction
  endclass

  class request_rec;
    longint      uid;
    int          port;
    logic [15:0] tag;
    logic [8:0]  ctx;
    logic [35:0] vpn;
    logic [1:0]  access;
    logic [11:0] offset;
    logic [20:0] spare;
    longint      due;
    bit          expect_hit;
    int          expect_status;
    page_rec     page;
    longint      accept_cycle;
    longint      busy_start;
    longint      present_cycle;
    longint      done_cycle;
    bit          accepted;
    bit          done;
    bit          lost;
    bit          solo;
    bit          hit;
    logic [1:0]  slice;
    xlate_t      result;
    function new();
      accepted = 1'b0;
      done     = 1'b0;
      lost     = 1'b0;
      solo     = 1'b0;
      due      = 0;
      expect_status = -1;
    endfunction
  endclass

  // The model is a class of static members so that its routines are compiled once
  // instead of being expanded into every caller.
  class ref_model;

    // --------------------------------------------------------------------------
    // Image: memory words, failing blocks and the context table
    // --------------------------------------------------------------------------
    static bit [63:0] mem        [longint];
    static bit        bad_blocks [longint];
    static bit [63:0] roots      [512];
    static longint    image_base [512];
    static longint    next_table = 64'h0000_4000_0000;

    static page_rec   pages     [bit [44:0]];
    static page_rec   ctx_pages [512][$];

    static longint    reset_boundary = 0;
    static longint    bus_window_start [$];
    static longint    bus_window_end   [$];
    static int        bus_margin = 40;

    static function automatic bit [63:0] mem_word(longint pa);
      longint key;
      key = pa >>> 3;
      if (mem.exists(key)) return mem[key];
      return 64'd0;
    endfunction

    static function automatic void set_word(longint pa, bit [63:0] value);
      mem[pa >>> 3] = value;
    endfunction

    static function automatic bit block_is_bad(longint pa);
      return bad_blocks.exists(pa >>> 5);
    endfunction

    static function automatic void set_bad(longint pa, bit bad);
      if (bad) bad_blocks[pa >>> 5] = 1'b1;
      else if (bad_blocks.exists(pa >>> 5)) bad_blocks.delete(pa >>> 5);
    endfunction

    // --------------------------------------------------------------------------
    // Slice of a page: vpn[1:0] folded with every higher bit pair
    // --------------------------------------------------------------------------
    static function automatic logic [1:0] slice_of_vpn(logic [35:0] vpn);
      logic [1:0] fold;
      fold = 2'b00;
      for (int i = 0; i < 18; i++) fold = fold ^ vpn[2*i +: 2];
      return fold;
    endfunction

    // --------------------------------------------------------------------------
    // Table building
    // --------------------------------------------------------------------------
    static function automatic longint alloc_table();
      longint base;
      base = next_table;
      next_table = next_table + 4096;
      return base;
    endfunction

    // A fresh level-0 table for ctx; returns the root pointer to write
    static function automatic bit [63:0] new_image(int ctx);
      image_base[ctx] = alloc_table();
      return root_pointer(ctx);
    endfunction

    static function automatic bit [63:0] root_pointer(int ctx);
      bit [63:0] value;
      value = 64'd0;
      value[47:12] = image_base[ctx][47:12];
      value[0] = 1'b1;
      return value;
    endfunction

    static function automatic int level_index(logic [35:0] vpn, int level);
      return int'(vpn[35 - 9*level -: 9]);
    endfunction

    // Address of the level's entry under image_base; builds missing tables
    static function automatic longint entry_address(int ctx, logic [35:0] vpn, int level);
      longint    base;
      longint    addr;
      bit [63:0] entry;
      base = image_base[ctx];
      for (int l = 0; l < level; l++) begin
        addr  = base + 8 * level_index(vpn, l);
        entry = mem_word(addr);
        if (entry[1:0] != 2'b11) begin
          entry = 64'd0;
          entry[47:12] = alloc_table() >> 12;
          entry[1:0] = 2'b11;
          set_word(addr, entry);
        end
        base = longint'(entry[47:12]) << 12;
      end
      return base + 8 * level_index(vpn, level);
    endfunction

    static function automatic bit [63:0] leaf_entry(logic [35:0] ppn, logic [11:0] attr);
      bit [63:0] entry;
      entry = random_source::rand64();
      entry[63:52] = attr;
      entry[47:12] = ppn;
      entry[1:0] = 2'b11;
      return entry;
    endfunction

    static function automatic void map_page(int ctx, logic [35:0] vpn, logic [35:0] ppn, logic [11:0] attr);
      set_word(entry_address(ctx, vpn, 3), leaf_entry(ppn, attr));
    endfunction

    static function automatic void set_entry(int ctx, logic [35:0] vpn, int level, bit [63:0] value);
      set_word(entry_address(ctx, vpn, level), value);
    endfunction

    // --------------------------------------------------------------------------
    // Translation through the image
    // --------------------------------------------------------------------------
    static function automatic xlate_t translate(int ctx, logic [35:0] vpn);
      xlate_t    result;
      bit [63:0] root;
      bit [63:0] entry;
      longint    base;
      longint    addr;
      result = '0;
      root = roots[ctx];
      if (!root[0]) begin
        result.status = ST_CTX_FAULT;
        return result;
      end
      base = longint'(root[47:12]) << 12;
      for (int level = 0; level < 4; level++) begin
        addr = base + 8 * level_index(vpn, level);
        if (block_is_bad(addr)) begin
          result.status = ST_BUS_ERROR;
          return result;
        end
        entry = mem_word(addr);
        if (entry[1:0] != 2'b11) begin
          result.status = ST_XLATE_FAULT;
          return result;
        end
        base = longint'(entry[47:12]) << 12;
        if (level == 3) begin
          result.status = ST_OK;
          result.ppn    = entry[47:12];
          result.attr   = entry[63:52];
        end
      end
      return result;
    endfunction

    static function automatic bit same(xlate_t a, xlate_t b);
      if (a.status != b.status) return 1'b0;
      if (a.status != ST_OK) return 1'b1;
      return a.ppn == b.ppn && a.attr == b.attr;
    endfunction

    static function automatic string show(xlate_t x);
      string names [4] = '{"OK", "XLATE_FAULT", "BUS_ERROR", "CTX_FAULT"};
      if (x.status != ST_OK) return names[x.status];
      return $sformatf("OK ppn %h attr %h", x.ppn, x.attr);
    endfunction

    // --------------------------------------------------------------------------
    // Pages that requests have named
    // --------------------------------------------------------------------------
    static function automatic bit [44:0] page_key(logic [8:0] ctx, logic [35:0] vpn);
      return {ctx, vpn};
    endfunction

    static function automatic page_rec get_page(logic [8:0] ctx, logic [35:0] vpn);
      page_rec p;
      bit [44:0] key;
      key = page_key(ctx, vpn);
      if (pages.exists(key)) return pages[key];
      p = new(ctx, vpn);
      p.current = translate(ctx, vpn);
      pages[key] = p;
      ctx_pages[ctx].push_back(p);
      return p;
    endfunction

    // Recompute every known page of ctx after a change of the image
    static function automatic void refresh(int ctx, longint cycle);
      xlate_t fresh;
      stale_t entry;
      foreach (ctx_pages[ctx][i]) begin
        fresh = translate(ctx, ctx_pages[ctx][i].vpn);
        if (!same(fresh, ctx_pages[ctx][i].current)) begin
          entry.value        = ctx_pages[ctx][i].current;
          entry.change_cycle = cycle;
          entry.killer       = -1;
          entry.kill_cycle   = NEVER;
          ctx_pages[ctx][i].stale.push_back(entry);
          ctx_pages[ctx][i].current = fresh;
        end
      end
    endfunction

    static function automatic void write_root(int ctx, bit [63:0] value, longint cycle);
      roots[ctx] = value;
      refresh(ctx, cycle);
    endfunction

    // Request accepted at a port; returns the start of the page's busy period
    static function automatic longint accept(page_rec p, longint cycle);
      if (p.outstanding == 0) p.busy_start = cycle;
      p.outstanding++;
      return p.busy_start;
    endfunction

    static function automatic void retire(page_rec p, longint cycle);
      if (p.outstanding > 0) p.outstanding--;
      p.last_done = cycle;
    endfunction

    // --------------------------------------------------------------------------
    // Shootdowns
    // --------------------------------------------------------------------------
    static function automatic bit covers(int scope, logic [8:0] ctx, logic [35:0] vpn, page_rec p);
      case (scope)
        0:       return p.ctx == ctx && p.vpn == vpn;
        1:       return p.ctx == ctx;
        default: return 1'b1;
      endcase
    endfunction

    static function automatic void mark_sent(page_rec p, int sd);
      foreach (p.stale[i]) begin
        if (p.stale[i].killer < 0) p.stale[i].killer = sd;
      end
    endfunction

    static function automatic void mark_broadcast(page_rec p, int sd, longint cycle, longint send_cycle);
      foreach (p.stale[i]) begin
        if (p.stale[i].killer == sd) p.stale[i].kill_cycle = cycle;
      end
      if (send_cycle > p.sd_boundary) p.sd_boundary = send_cycle;
    endfunction

    static function automatic void sd_sent(int sd, int scope, logic [8:0] ctx, logic [35:0] vpn);
      bit [44:0] key;
      key = page_key(ctx, vpn);
      if (scope == 0) begin
        if (pages.exists(key)) mark_sent(pages[key], sd);
      end else if (scope == 1) begin
        foreach (ctx_pages[ctx][i]) mark_sent(ctx_pages[ctx][i], sd);
      end else begin
        foreach (pages[k]) mark_sent(pages[k], sd);
      end
    endfunction

    static function automatic void sd_broadcast(int sd, int scope, logic [8:0] ctx, logic [35:0] vpn,
                                         longint cycle, longint send_cycle);
      bit [44:0] key;
      key = page_key(ctx, vpn);
      if (scope == 0) begin
        if (pages.exists(key)) mark_broadcast(pages[key], sd, cycle, send_cycle);
      end else if (scope == 1) begin
        foreach (ctx_pages[ctx][i]) mark_broadcast(ctx_pages[ctx][i], sd, cycle, send_cycle);
      end else begin
        foreach (pages[k]) mark_broadcast(pages[k], sd, cycle, send_cycle);
      end
    endfunction

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------
    // Core reset: the context table and the cache are swept and every request
    // in flight is lost, so nothing from before can be returned.
    static function automatic void core_reset();
      for (int c = 0; c < 512; c++) roots[c] = 64'd0;
      foreach (pages[k]) begin
        pages[k].stale.delete();
        pages[k].outstanding = 0;
        pages[k].current = translate(pages[k].ctx, pages[k].vpn);
      end
    endfunction

    static function automatic void core_release(longint cycle);
      reset_boundary = cycle;
    endfunction

    static function automatic void fabric_reset_start(longint cycle);
      bus_window_start.push_back(cycle);
      bus_window_end.push_back(NEVER);
    endfunction

    static function automatic void fabric_reset_end(longint cycle);
      bus_window_end[bus_window_end.size() - 1] = cycle + bus_margin;
    endfunction

    static function automatic bit in_bus_window(longint first, longint last);
      foreach (bus_window_start[i]) begin
        if (first <= bus_window_end[i] && last >= bus_window_start[i]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // --------------------------------------------------------------------------
    // Response check; returns an empty string when the response is allowed
    // --------------------------------------------------------------------------
    static function automatic string check(page_rec p, longint busy_start, xlate_t got, bit hit, longint cycle);
      bit     allowed;
      longint boundary;
      stale_t kept [$];

      foreach (p.stale[i]) begin
        if (p.stale[i].kill_cycle > cycle) kept.push_back(p.stale[i]);
      end
      p.stale = kept;

      allowed = same(got, p.current);
      foreach (p.stale[i]) begin
        if (same(got, p.stale[i].value)
            && (p.stale[i].value.status == ST_OK || busy_start < p.stale[i].change_cycle)) begin
          allowed = 1'b1;
        end
      end
      if (got.status == ST_BUS_ERROR && in_bus_window(busy_start, cycle)) allowed = 1'b1;
      if (!allowed) begin
        return $sformatf("ctx %0d vpn %h returned %s, model %s (%0d older values allowed, image now gives %s)",
                         p.ctx, p.vpn, show(got), show(p.current), p.stale.size(), show(translate(p.ctx, p.vpn)));
      end

      if (hit) begin
        if (got.status != ST_OK) return $sformatf("ctx %0d vpn %h hit with status %s", p.ctx, p.vpn, show(got));
        boundary = reset_boundary;
        if (p.sd_boundary > boundary) boundary = p.sd_boundary;
        if (p.outstanding <= 1 && p.last_done < boundary) begin
          return $sformatf("ctx %0d vpn %h hit although no request since the reset or shootdown at cycle %0d could have filled it",
                           p.ctx, p.vpn, boundary);
        end
      end
      return "";
    endfunction

  endclass

endpackage
