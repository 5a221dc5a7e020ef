// Free-space counters of the ingress stores and the credit releases toward the controller.
// Each counter adds a difference that was prepared in the cycle before from registered
// releases and rx_decode's registered take, so the counter loop is one add, and a take shows
// in the count two cycles after rx_decode registered it. Releases from reads and
// retirements go to fc_ first, and credits of dropped and cut TLPs fill the room that is left.
module credit_ctl
  import sra_pkg::*;
(
  input  logic                  lclk_core,
  input  logic                  l_rst_n,

  // Takes at the header and drops at the last beat, from rx_decode
  input  logic                  take_ph,
  input  logic [8:0]            take_pd,
  input  logic                  take_nph,
  input  logic [1:0]            take_npd,
  input  logic                  take_cplh,
  input  logic [8:0]            take_cpld,
  input  logic                  drop_valid,
  input  logic [1:0]            drop_class,
  input  logic [8:0]            drop_data,
  input  logic                  drop_taken,

  // Reads and cut TLPs, from dispatch
  input  logic                  rd_rel_ph,
  input  logic [2:0]            rd_rel_pd,
  input  logic                  rd_rel_cplh,
  input  logic [2:0]            rd_rel_cpld,
  input  logic [1:0]            rd_rel_npd,
  input  logic                  cut_valid,
  input  logic [1:0]            cut_class,
  input  logic [8:0]            cut_data,

  // Removals and retirements, from np_tracker
  input  logic [1:0]            np_retire_count,
  input  logic [1:0]            np_slot_release,

  // Unused budgets of emulator reads and refunds, from read_table
  input  logic [7:0]            read_rel_cplh,
  input  logic [9:0]            read_rel_cpld,

  // Free counts for the overflow check
  output logic [7:0]            free_ph,
  output logic [9:0]            free_pd,
  output logic [6:0]            free_nph,
  output logic [6:0]            free_npd,
  output logic [6:0]            free_cplh,
  output logic [7:0]            free_cpld,

  // Credit sideband and completion grants
  output logic [1:0]            fc_ph_inc,
  output logic [5:0]            fc_pd_inc,
  output logic [1:0]            fc_nph_inc,
  output logic [1:0]            fc_npd_inc,
  output logic [7:0]            grant_cplh_limit,
  output logic [11:0]           grant_cpld_limit,
  output logic                  credit_busy
);

  // Drop and cut classification
  logic drop_posted;
  logic drop_np;
  logic drop_cpl;
  logic cut_posted;
  logic cut_cpl;

  assign drop_posted = drop_valid & (drop_class == CLASS_POSTED);
  assign drop_np = drop_valid & (drop_class == CLASS_NONPOSTED);
  assign drop_cpl = drop_valid & (drop_class == CLASS_COMPLETION);
  assign cut_posted = cut_valid & (cut_class == CLASS_POSTED);
  assign cut_cpl = cut_valid & (cut_class == CLASS_COMPLETION);

  // Counter releases, registered
  logic [1:0] rel_ph;
  logic [9:0] rel_pd;
  logic [2:0] rel_nph;
  logic [2:0] rel_npd;
  logic [1:0] rel_cplh;
  logic [9:0] rel_cpld;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      rel_ph <= '0;
      rel_pd <= '0;
      rel_nph <= '0;
      rel_npd <= '0;
      rel_cplh <= '0;
      rel_cpld <= '0;
    end else begin
      rel_ph <= 2'(rd_rel_ph) + 2'(drop_posted & drop_taken);
      rel_pd <= 10'(rd_rel_pd)
              + (cut_posted ? 10'(cut_data) : 10'd0)
              + ((drop_posted & drop_taken) ? 10'(drop_data) : 10'd0);
      rel_nph <= 3'(np_retire_count) + 3'(drop_np & drop_taken);
      rel_npd <= 3'(rd_rel_npd) + 3'(np_slot_release)
               + ((drop_np & drop_taken) ? drop_data[2:0] : 3'd0);
      rel_cplh <= 2'(rd_rel_cplh) + 2'(drop_cpl & drop_taken);
      rel_cpld <= 10'(rd_rel_cpld)
                + (cut_cpl ? 10'(cut_data) : 10'd0)
                + ((drop_cpl & drop_taken) ? 10'(drop_data) : 10'd0);
    end
  end

  // Prepared differences
  logic signed [2:0]  diff_ph;
  logic signed [11:0] diff_pd;
  logic signed [3:0]  diff_nph;
  logic signed [3:0]  diff_npd;
  logic signed [2:0]  diff_cplh;
  logic signed [11:0] diff_cpld;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      diff_ph <= '0;
      diff_pd <= '0;
      diff_nph <= '0;
      diff_npd <= '0;
      diff_cplh <= '0;
      diff_cpld <= '0;
    end else begin
      diff_ph <= $signed({1'b0, rel_ph}) - $signed({2'b00, take_ph});
      diff_pd <= $signed({2'b00, rel_pd}) - $signed({3'b000, take_pd});
      diff_nph <= $signed({1'b0, rel_nph}) - $signed({3'b000, take_nph});
      diff_npd <= $signed({1'b0, rel_npd}) - $signed({2'b00, take_npd});
      diff_cplh <= $signed({1'b0, rel_cplh}) - $signed({2'b00, take_cplh});
      diff_cpld <= $signed({2'b00, rel_cpld}) - $signed({3'b000, take_cpld});
    end
  end

  // Free counters
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      free_ph <= 8'(PH_CREDITS);
      free_pd <= 10'(PD_CREDITS);
      free_nph <= 7'(NP_ENTRIES);
      free_npd <= 7'(NPD_CREDITS);
      free_cplh <= 7'(CPLH_RESERVE);
      free_cpld <= 8'(CPLD_RESERVE);
    end else begin
      free_ph <= free_ph + 8'(diff_ph);
      free_pd <= free_pd + 10'(diff_pd);
      free_nph <= free_nph + 7'(diff_nph);
      free_npd <= free_npd + 7'(diff_npd);
      free_cplh <= free_cplh + 7'(diff_cplh);
      free_cpld <= free_cpld + 8'(diff_cpld);
    end
  end

  // Completion grants, cumulative
  // A dropped completion returns its reserve to the free counts only, since nothing of it was
  // read out. read_table releases what is left of its read's budget.
  logic [7:0]  grant_inc_h;
  logic [10:0] grant_inc_d;

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      grant_inc_h <= '0;
      grant_inc_d <= '0;
      grant_cplh_limit <= 8'(CPLH_RESERVE);
      grant_cpld_limit <= 12'(CPLD_RESERVE);
    end else begin
      grant_inc_h <= 8'(rd_rel_cplh) + read_rel_cplh;
      grant_inc_d <= 11'(rd_rel_cpld)
                   + (cut_cpl ? 11'(cut_data) : 11'd0)
                   + 11'(read_rel_cpld);
      grant_cplh_limit <= grant_cplh_limit + grant_inc_h;
      grant_cpld_limit <= grant_cpld_limit + 12'(grant_inc_d);
    end
  end

  // fc_ph_inc: at most one read and one drop a cycle, so no backlog
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      fc_ph_inc <= '0;
    end else begin
      fc_ph_inc <= 2'(rd_rel_ph) + 2'(drop_posted);
    end
  end

  // fc_pd_inc: reads at once, drops and cuts from a backlog at up to 32 a cycle
  logic [9:0] pd_backlog;
  logic [9:0] pd_backlog_in;
  logic       pd_backlog_big;
  logic [5:0] pd_backlog_out;

  assign pd_backlog_big = pd_backlog[9:5] != 5'd0;
  assign pd_backlog_out = pd_backlog_big ? 6'd32 : {1'b0, pd_backlog[4:0]};

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      pd_backlog_in <= '0;
      pd_backlog <= '0;
      fc_pd_inc <= '0;
    end else begin
      pd_backlog_in <= (cut_posted ? 10'(cut_data) : 10'd0)
                     + (drop_posted ? 10'(drop_data) : 10'd0);
      pd_backlog <= (pd_backlog_big ? {pd_backlog[9:5] - 5'd1, pd_backlog[4:0]} : 10'd0)
                  + pd_backlog_in;
      fc_pd_inc <= 6'(rd_rel_pd) + pd_backlog_out;
    end
  end

  // fc_nph_inc: retirements at once, drops in the room that is left
  logic [6:0] nph_drop_backlog;
  logic [6:0] nph_drop_total;
  logic [1:0] nph_drop_room;
  logic [1:0] nph_drop_out;

  assign nph_drop_room = 2'd3 - np_retire_count;
  assign nph_drop_total = nph_drop_backlog + 7'(drop_np);
  assign nph_drop_out = (nph_drop_total > 7'(nph_drop_room)) ? nph_drop_room : nph_drop_total[1:0];

  // fc_npd_inc: reads and removals first, three a cycle, then drops, from registered inputs
  logic [2:0] npd_read_in;
  logic [8:0] npd_drop_in;
  logic [6:0] npd_read_backlog;
  logic [9:0] npd_drop_backlog;
  logic [6:0] npd_read_total;
  logic [9:0] npd_drop_total;
  logic [1:0] npd_read_out;
  logic [1:0] npd_drop_out;
  logic [1:0] npd_drop_room;

  assign npd_read_total = npd_read_backlog + 7'(npd_read_in);
  assign npd_read_out = (npd_read_total > 7'd3) ? 2'd3 : npd_read_total[1:0];
  assign npd_drop_room = 2'd3 - npd_read_out;
  assign npd_drop_total = npd_drop_backlog + 10'(npd_drop_in);
  assign npd_drop_out = (npd_drop_total > 10'(npd_drop_room)) ? npd_drop_room : npd_drop_total[1:0];

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      nph_drop_backlog <= '0;
      npd_read_in <= '0;
      npd_drop_in <= '0;
      npd_read_backlog <= '0;
      npd_drop_backlog <= '0;
      fc_nph_inc <= '0;
      fc_npd_inc <= '0;
    end else begin
      nph_drop_backlog <= nph_drop_total - 7'(nph_drop_out);
      npd_read_in <= 3'(rd_rel_npd) + 3'(np_slot_release);
      npd_drop_in <= drop_np ? drop_data : 9'd0;
      npd_read_backlog <= npd_read_total - 7'(npd_read_out);
      npd_drop_backlog <= npd_drop_total - 10'(npd_drop_out);
      fc_nph_inc <= np_retire_count + nph_drop_out;
      fc_npd_inc <= npd_read_out + npd_drop_out;
    end
  end

  // Anything still to count or to send keeps the core clock running
  assign credit_busy = (rel_ph != '0) | (rel_pd != '0) | (rel_nph != '0) | (rel_npd != '0)
                     | (rel_cplh != '0) | (rel_cpld != '0)
                     | (grant_inc_h != '0) | (grant_inc_d != '0)
                     | (diff_ph != '0) | (diff_pd != '0) | (diff_nph != '0) | (diff_npd != '0)
                     | (diff_cplh != '0) | (diff_cpld != '0)
                     | (pd_backlog_in != '0) | (pd_backlog != '0)
                     | (nph_drop_backlog != '0)
                     | (npd_read_in != '0) | (npd_drop_in != '0)
                     | (npd_read_backlog != '0) | (npd_drop_backlog != '0)
                     | (fc_ph_inc != '0) | (fc_pd_inc != '0) | (fc_nph_inc != '0)
                     | (fc_npd_inc != '0);

  // A read or retirement reaches fc_ within three cycles of its pulse here (PH, PD and NPH
  // in the next cycle). Dispatch pulses one cycle after the read, and the tracker in the
  // cycle of the retirement. The checks are off while l_rst_n is low, or still unknown in a
  // four-state run.
  release_within_bound_pd: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    fc_pd_inc >= 6'($past(rd_rel_pd)));
  release_within_bound_ph: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    fc_ph_inc >= 2'($past(rd_rel_ph)));
  release_within_bound_nph: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    fc_nph_inc >= $past(np_retire_count));
  release_within_bound_npd: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    npd_read_backlog <= 7'($past(npd_read_in)));

  // Counters stay between zero and their initial values (a negative count wraps above)
  counters_in_range: assert property (@(posedge lclk_core) disable iff (l_rst_n !== 1'b1)
    free_ph <= 8'(PH_CREDITS) && free_pd <= 10'(PD_CREDITS) && free_nph <= 7'(NP_ENTRIES)
    && free_npd <= 7'(NPD_CREDITS) && free_cplh <= 7'(CPLH_RESERVE)
    && free_cpld <= 8'(CPLD_RESERVE));

endmodule
