# CONTROL BIT 1
# UPDATE_FIRST joins the settings group: its spare flop takes the leaf clock
# of ENABLE's register behind the settings gate. The flop has QN only, so
# the net eco2_update_first_n carries the complement of the bit.
set update_first [spare_flop update_first SDFHx1_ASAP7_75t_L {u_config.enable_q$_DFFE_PP_} \
  "register of UPDATE_FIRST, beside the settings group"]

# Next state: the write data's bit 1 on a CONTROL write or during reset,
# else the bit itself, then cleared by reset. _021510_ is (CONTROL write or
# reset) and _046511_ its complement, both from ENABLE's next-state logic;
# _001924_ is the complement of write data bit 1 (config_out_q[34]) and
# _021509_ the configuration unit's reset.
spare_gate update_first_hold_n AO22x1_ASAP7_75t_L \
  {A1 _021510_ A2 _001924_ B1 _046511_ B2 eco2_update_first_n} Y {} \
  "complement of the written or held bit"
spare_gate update_first_next NOR2x1_ASAP7_75t_L \
  {A eco2_update_first_hold_n B _021509_} Y {} \
  "next state with the synchronous reset"
connect_pin $update_first D eco2_update_first_next

# READ-BACK
# A CONTROL access answers with write data bit 1 on a write, else the bit.
# _026556_ is the packet's write flag and net847 its complement; _021508_
# decodes address 0x0000. The response's bit 1 was 0 for that address, so
# the term is ORed into it ahead of the response register, whose input was
# _026590_.
spare_gate control_read_bit_1 AOI22x1_ASAP7_75t_L \
  {A1 _026556_ A2 _001924_ B1 net847 B2 eco2_update_first_n} Y {} \
  "bit 1 of a CONTROL response"
spare_gate response_bit_1 AO22x1_ASAP7_75t_L \
  {A1 _026590_ A2 _026590_ B1 _021508_ B2 eco2_control_read_bit_1} Y {u_config.response_data_q[1]$_DFF_P_/D} \
  "response bit 1 with the CONTROL term ORed in"

# WALKER STALL
# _020261_ is the walker-turn term of ECO 1's rules 2 and 3 for slot 0, which
# the update pipes' stall takes through the inverter _051803_; _020281_ is the
# complement of slot 1's term, which it takes through the OA21 _051823_. Slot
# 0's term is ANDed with the complement of UPDATE_FIRST ahead of its inverter,
# and the AO22's second pair stays on its island's tie-low net. Slot 1's
# complement is ORed with UPDATE_FIRST itself, which a spare inverter makes
# beside the register.
spare_gate walker_turn_0 AO22x1_ASAP7_75t_L \
  {A1 _020261_ A2 eco2_update_first_n} Y {_051803_/A} \
  "slot 0 walker stall, off while UPDATE_FIRST is set" {A2}
spare_gate update_first_set INVx2_ASAP7_75t_L \
  {A eco2_update_first_n} Y {} \
  "UPDATE_FIRST for slot 1's walker stall"
spare_gate walker_turn_1_n AO22x1_ASAP7_75t_L \
  {A1 _020281_ A2 _020281_ B1 eco2_update_first_set B2 eco2_update_first_set} Y {_051823_/A2} \
  "complement of the slot 1 walker stall, set while UPDATE_FIRST is" {B1 B2}
