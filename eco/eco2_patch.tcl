# CONTROL BIT 1
# UPDATE_FIRST joins the settings group: its spare flop takes the leaf clock
# of ENABLE's register behind the settings gate. The flop has QN only, so
# the net eco2_update_first_n carries the complement of the bit.
set update_first [spare_flop update_first SDFHx1_ASAP7_75t_L {u_config.enable_q$_DFFE_PP_} \
  "register of UPDATE_FIRST, beside the settings group"]

# Next state: the write data's bit 1 on a CONTROL write or during reset,
# else the bit itself, then cleared by reset. _020092_ is (CONTROL write or
# reset) and _046472_ its complement, both from ENABLE's next-state logic;
# _001924_ is the complement of write data bit 1 (config_out_q[34]) and
# _020091_ the configuration unit's reset.
spare_gate update_first_hold_n AO22x1_ASAP7_75t_L \
  {A1 _020092_ A2 _001924_ B1 _046472_ B2 eco2_update_first_n} Y {} \
  "complement of the written or held bit"
spare_gate update_first_next NOR2x1_ASAP7_75t_L \
  {A eco2_update_first_hold_n B _020091_} Y {} \
  "next state with the synchronous reset"
connect_pin $update_first D eco2_update_first_next

# READ-BACK
# A CONTROL access answers with write data bit 1 on a write, else the bit.
# _026115_ is the packet's write flag and net907 its complement; _020090_
# decodes address 0x0000. The response's bit 1 was 0 for that address, so
# the term is ORed into it ahead of the response register.
spare_gate control_read_bit_1 AOI22x1_ASAP7_75t_L \
  {A1 _026115_ A2 _001924_ B1 net907 B2 eco2_update_first_n} Y {} \
  "bit 1 of a CONTROL response"
spare_gate response_bit_1 AO22x1_ASAP7_75t_L \
  {A1 _026146_ A2 _026146_ B1 _020090_ B2 eco2_control_read_bit_1} Y {u_config.response_data_q[1]$_DFF_P_/D} \
  "response bit 1 with the CONTROL term ORed in"

# WALKER STALL
# _023333_ and _023379_ are the two walker-turn terms of ECO 1's rules 2
# and 3, for slots 0 and 1, which the update pipes' stall ORs in through
# _054911_. Each is ANDed with the complement of UPDATE_FIRST; the AO22's
# second pair stays on its island's tie-low net.
spare_gate walker_turn_0 AO22x1_ASAP7_75t_L \
  {A1 _023333_ A2 eco2_update_first_n} Y {_054911_/A1} \
  "slot 0 walker stall, off while UPDATE_FIRST is set" {A2}
spare_gate walker_turn_1 AO22x1_ASAP7_75t_L \
  {A1 _023379_ A2 eco2_update_first_n} Y {_054911_/B1} \
  "slot 1 walker stall, off while UPDATE_FIRST is set" {A2}
