{
 "generated_by": "scripts/eco_witness.py, one witness a run of the equivalence checker",
 "witnesses": [
  {
   "note": "u_update.gen_stage[0].u_gate enable, first edits",
   "registers": {
    "gen_bank[0].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[10].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[11].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[12].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[13].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[14].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[15].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[1].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[2].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[3].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[4].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[5].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[6].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[7].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[8].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[9].u_bank.forced_q$_DFF_P_": 0,
    "u_reset.rst_update$_DFF_P_": 0,
    "u_update.buffer_seen_q[0][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[0][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[10][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[10][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[11][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[11][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[12][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[12][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[13][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[13][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[14][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[14][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[15][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[15][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[1][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[1][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[2][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[2][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[3][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[3][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[4][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[4][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[5][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[5][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[6][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[6][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[7][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[7][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[8][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[8][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[9][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[9][1]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[167]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[168]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[169]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[170]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[171]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[174]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[175]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[176]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[177]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[178]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[189]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[191]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[192]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[72]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[73]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[75]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[76]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[77]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[78]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[79]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[81]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[94]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[96]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[97]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[167]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[169]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[170]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[171]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[174]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[177]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[178]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[189]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[190]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[72]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[73]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[74]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[75]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[76]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[77]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[78]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[79]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[80]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[81]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[83]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[94]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[167]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[169]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[170]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[171]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[174]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[175]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[178]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[190]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[72]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[73]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[75]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[76]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[77]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[78]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[79]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[80]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[81]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[167]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[169]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[170]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[171]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[174]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[175]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[178]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[72]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[73]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[74]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[75]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[76]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[77]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[78]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[79]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[81]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[82]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[83]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[175]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[176]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[177]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[178]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[190]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[81]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[83]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[95]$_DFF_P_": 0,
    "u_update.head_q[155]$_DFF_P_": 1,
    "u_update.head_q[156]$_DFF_P_": 0,
    "u_update.head_q[157]$_DFF_P_": 0,
    "u_update.head_q[158]$_DFF_P_": 1,
    "u_update.head_q[159]$_DFF_P_": 1,
    "u_update.head_q[160]$_DFF_P_": 1,
    "u_update.head_q[161]$_DFF_P_": 0,
    "u_update.head_q[162]$_DFF_P_": 1,
    "u_update.head_q[163]$_DFF_P_": 1,
    "u_update.head_q[164]$_DFF_P_": 0,
    "u_update.head_q[165]$_DFF_P_": 1,
    "u_update.head_q[166]$_DFF_P_": 1,
    "u_update.head_q[167]$_DFF_P_": 0,
    "u_update.head_q[168]$_DFF_P_": 1,
    "u_update.head_q[2]$_DFF_P_": 1,
    "u_update.head_q[72]$_DFF_P_": 0,
    "u_update.head_q[73]$_DFF_P_": 1,
    "u_update.head_q[74]$_DFF_P_": 1,
    "u_update.head_q[75]$_DFF_P_": 1,
    "u_update.head_q[76]$_DFF_P_": 0,
    "u_update.head_q[77]$_DFF_P_": 0,
    "u_update.head_q[78]$_DFF_P_": 1,
    "u_update.head_q[79]$_DFF_P_": 0,
    "u_update.head_q[80]$_DFF_P_": 1,
    "u_update.head_q[81]$_DFF_P_": 1,
    "u_update.head_q[82]$_DFF_P_": 0,
    "u_update.head_q[83]$_DFF_P_": 1,
    "u_update.head_q[84]$_DFF_P_": 1,
    "u_update.head_q[85]$_DFF_P_": 0,
    "u_update.head_valid_q$_DFF_P_": 1,
    "u_update.history_bank_q[0][0]$_DFF_P_": 0,
    "u_update.history_bank_q[0][1]$_DFF_P_": 1,
    "u_update.history_bank_q[0][2]$_DFF_P_": 0,
    "u_update.history_bank_q[0][3]$_DFF_P_": 0,
    "u_update.history_bank_q[1][0]$_DFF_P_": 1,
    "u_update.history_bank_q[1][1]$_DFF_P_": 1,
    "u_update.history_bank_q[1][2]$_DFF_P_": 0,
    "u_update.history_bank_q[1][3]$_DFF_P_": 1,
    "u_update.history_writer_q[0][0]$_DFF_P_": 1,
    "u_update.history_writer_q[0][1]$_DFF_P_": 1,
    "u_update.result_bank_q[0][0]$_DFF_P_": 1,
    "u_update.result_bank_q[0][1]$_DFF_P_": 1,
    "u_update.result_bank_q[0][2]$_DFF_P_": 0,
    "u_update.result_bank_q[0][3]$_DFF_P_": 1,
    "u_update.result_bank_q[1][0]$_DFF_P_": 1,
    "u_update.result_bank_q[1][1]$_DFF_P_": 0,
    "u_update.result_bank_q[1][2]$_DFF_P_": 1,
    "u_update.result_bank_q[1][3]$_DFF_P_": 0,
    "u_update.result_writer_q[0]$_DFF_P_": 1,
    "u_update.result_writer_q[1]$_DFF_P_": 0,
    "u_update.slot0_done_q$_DFFE_PP_": 0,
    "u_update.walker_losses_q[0][0]$_DFFE_PP_": 0,
    "u_update.walker_losses_q[0][1]$_DFFE_PP_": 0,
    "u_update.walker_losses_q[0][2]$_DFFE_PP_": 1,
    "u_update.walker_losses_q[1][0]$_DFFE_PP_": 0,
    "u_update.walker_losses_q[1][1]$_DFFE_PP_": 1,
    "u_update.walker_losses_q[1][2]$_DFFE_PP_": 0,
    "u_walker0.lookup_bank_q[0]$_DFF_P_": 0,
    "u_walker0.lookup_bank_q[1]$_DFF_P_": 0,
    "u_walker0.lookup_bank_q[2]$_DFF_P_": 0,
    "u_walker0.lookup_bank_q[3]$_DFF_P_": 1,
    "u_walker0.lookup_valid_q$_DFFE_PP_": 0,
    "u_walker1.lookup_bank_q[0]$_DFF_P_": 1,
    "u_walker1.lookup_bank_q[1]$_DFF_P_": 1,
    "u_walker1.lookup_bank_q[2]$_DFF_P_": 1,
    "u_walker1.lookup_bank_q[3]$_DFF_P_": 1,
    "u_walker1.lookup_valid_q$_DFFE_PP_": 1
   }
  },
  {
   "note": "u_update.gen_stage[0].u_gate enable, edits with witness 1",
   "registers": {
    "gen_bank[0].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[10].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[11].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[12].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[13].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[14].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[15].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[1].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[2].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[3].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[4].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[5].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[6].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[7].u_bank.forced_q$_DFF_P_": 1,
    "gen_bank[8].u_bank.forced_q$_DFF_P_": 0,
    "gen_bank[9].u_bank.forced_q$_DFF_P_": 0,
    "u_reset.rst_update$_DFF_P_": 0,
    "u_update.buffer_seen_q[0][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[0][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[10][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[10][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[11][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[11][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[12][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[12][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[13][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[13][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[14][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[14][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[15][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[15][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[1][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[1][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[2][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[2][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[3][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[3][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[4][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[4][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[5][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[5][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[6][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[6][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[7][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[7][1]$_DFF_P_": 0,
    "u_update.buffer_seen_q[8][0]$_DFF_P_": 1,
    "u_update.buffer_seen_q[8][1]$_DFF_P_": 1,
    "u_update.buffer_seen_q[9][0]$_DFF_P_": 0,
    "u_update.buffer_seen_q[9][1]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[167]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[169]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[170]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[171]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[174]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[178]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[189]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[191]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[192]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[72]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[73]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[75]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[76]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[77]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[78]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[79]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[80]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[81]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[82]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[94]$_DFF_P_": 1,
    "u_update.gen_stage[0].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[96]$_DFF_P_": 0,
    "u_update.gen_stage[0].pair_q[97]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[167]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[168]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[169]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[170]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[171]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[172]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[173]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[174]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[178]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[189]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[72]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[73]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[75]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[76]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[77]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[78]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[79]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[81]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[82]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[1].pair_q[94]$_DFF_P_": 1,
    "u_update.gen_stage[1].pair_q[95]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[167]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[169]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[170]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[171]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[172]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[174]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[176]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[178]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[72]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[73]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[75]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[76]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[77]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[78]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[79]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[80]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[81]$_DFF_P_": 1,
    "u_update.gen_stage[2].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[2].pair_q[95]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[167]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[168]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[169]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[170]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[171]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[172]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[173]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[174]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[176]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[178]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[190]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[72]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[73]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[74]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[75]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[76]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[77]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[78]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[79]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[81]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[82]$_DFF_P_": 0,
    "u_update.gen_stage[3].pair_q[83]$_DFF_P_": 1,
    "u_update.gen_stage[3].pair_q[95]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[175]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[176]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[177]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[178]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[190]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[80]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[81]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[82]$_DFF_P_": 1,
    "u_update.gen_stage[5].pair_q[83]$_DFF_P_": 0,
    "u_update.gen_stage[5].pair_q[95]$_DFF_P_": 0,
    "u_update.head_q[155]$_DFF_P_": 1,
    "u_update.head_q[156]$_DFF_P_": 1,
    "u_update.head_q[157]$_DFF_P_": 1,
    "u_update.head_q[158]$_DFF_P_": 0,
    "u_update.head_q[159]$_DFF_P_": 1,
    "u_update.head_q[160]$_DFF_P_": 1,
    "u_update.head_q[161]$_DFF_P_": 1,
    "u_update.head_q[162]$_DFF_P_": 1,
    "u_update.head_q[163]$_DFF_P_": 0,
    "u_update.head_q[164]$_DFF_P_": 0,
    "u_update.head_q[165]$_DFF_P_": 1,
    "u_update.head_q[166]$_DFF_P_": 0,
    "u_update.head_q[167]$_DFF_P_": 1,
    "u_update.head_q[168]$_DFF_P_": 0,
    "u_update.head_q[2]$_DFF_P_": 1,
    "u_update.head_q[72]$_DFF_P_": 1,
    "u_update.head_q[73]$_DFF_P_": 1,
    "u_update.head_q[74]$_DFF_P_": 1,
    "u_update.head_q[75]$_DFF_P_": 0,
    "u_update.head_q[76]$_DFF_P_": 0,
    "u_update.head_q[77]$_DFF_P_": 0,
    "u_update.head_q[78]$_DFF_P_": 0,
    "u_update.head_q[79]$_DFF_P_": 1,
    "u_update.head_q[80]$_DFF_P_": 0,
    "u_update.head_q[81]$_DFF_P_": 0,
    "u_update.head_q[82]$_DFF_P_": 0,
    "u_update.head_q[83]$_DFF_P_": 1,
    "u_update.head_q[84]$_DFF_P_": 0,
    "u_update.head_q[85]$_DFF_P_": 1,
    "u_update.head_valid_q$_DFF_P_": 1,
    "u_update.history_bank_q[0][0]$_DFF_P_": 0,
    "u_update.history_bank_q[0][1]$_DFF_P_": 0,
    "u_update.history_bank_q[0][2]$_DFF_P_": 1,
    "u_update.history_bank_q[0][3]$_DFF_P_": 0,
    "u_update.history_bank_q[1][0]$_DFF_P_": 1,
    "u_update.history_bank_q[1][1]$_DFF_P_": 1,
    "u_update.history_bank_q[1][2]$_DFF_P_": 0,
    "u_update.history_bank_q[1][3]$_DFF_P_": 0,
    "u_update.history_writer_q[0][0]$_DFF_P_": 1,
    "u_update.history_writer_q[0][1]$_DFF_P_": 0,
    "u_update.result_bank_q[0][0]$_DFF_P_": 0,
    "u_update.result_bank_q[0][1]$_DFF_P_": 1,
    "u_update.result_bank_q[0][2]$_DFF_P_": 1,
    "u_update.result_bank_q[0][3]$_DFF_P_": 0,
    "u_update.result_bank_q[1][0]$_DFF_P_": 0,
    "u_update.result_bank_q[1][1]$_DFF_P_": 0,
    "u_update.result_bank_q[1][2]$_DFF_P_": 1,
    "u_update.result_bank_q[1][3]$_DFF_P_": 0,
    "u_update.result_writer_q[0]$_DFF_P_": 0,
    "u_update.result_writer_q[1]$_DFF_P_": 1,
    "u_update.slot0_done_q$_DFFE_PP_": 0,
    "u_update.walker_losses_q[0][0]$_DFFE_PP_": 0,
    "u_update.walker_losses_q[0][1]$_DFFE_PP_": 1,
    "u_update.walker_losses_q[0][2]$_DFFE_PP_": 1,
    "u_update.walker_losses_q[1][0]$_DFFE_PP_": 0,
    "u_update.walker_losses_q[1][1]$_DFFE_PP_": 1,
    "u_update.walker_losses_q[1][2]$_DFFE_PP_": 0,
    "u_walker0.lookup_bank_q[0]$_DFF_P_": 1,
    "u_walker0.lookup_bank_q[1]$_DFF_P_": 1,
    "u_walker0.lookup_bank_q[2]$_DFF_P_": 1,
    "u_walker0.lookup_bank_q[3]$_DFF_P_": 0,
    "u_walker0.lookup_valid_q$_DFFE_PP_": 0,
    "u_walker1.lookup_bank_q[0]$_DFF_P_": 1,
    "u_walker1.lookup_bank_q[1]$_DFF_P_": 1,
    "u_walker1.lookup_bank_q[2]$_DFF_P_": 0,
    "u_walker1.lookup_bank_q[3]$_DFF_P_": 0,
    "u_walker1.lookup_valid_q$_DFFE_PP_": 0
   }
  }
 ]
}
