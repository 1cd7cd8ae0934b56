# Port groups of the partitions

# List each group as the budget document names it, one budget to a group
set groups(ild_lane_bank) {
  reset       in  {rst_n}
  sequence    in  {in_seq* in_epoch* la_data*}
  look_ahead  in  {la_valid la_seq* la_epoch*}
  chunk       in  {in_data* in_parity*}
  epoch_now   in  {epoch_now*}
  dispatch    in  {in_valid}
  mate_stall  in  {mate_stall}
  entry       in  {ent_valid ent_seq* ent_offset*}
  exit_map    out {map_valid map_seq* map_epoch* map_exit*}
  registered  out {stop stall rw_req tail_count* wr_*}
  scan_in     in  {scan_in*}
  scan_out    out {scan_out*}
}
set groups(ild_queue) {
  reset            in  {rst_n}
  bank_write       in  {bank_wr_*}
  injection        in  {inj_enable inj_thread inj_byte*}
  redirect_valid   in  {redirect_valid*}
  redirect_offset  in  {redirect_offset*}
  dec_ready        in  {dec_ready}
  window           out {dec_valid dec_tid dec_count* dec_data* dec_parity* dec_start* dec_end*}
  status           out {credit_return* level* perr_* done_*}
  scan_in          in  {scan_in*}
  scan_out         out {scan_out*}
}
