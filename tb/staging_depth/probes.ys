# Harness probes

# Tie each probe wire of the harness to the flattened completion buffer
connect -nounset -set probe_used[2:0] u_buffer.g_port[0].u_stage.used
connect -nounset -set probe_read_slot[1:0] u_buffer.g_port[0].u_stage.read_slot
connect -nounset -set probe_write_slot[1:0] u_buffer.g_port[0].u_stage.write_slot
connect -nounset -set probe_slot_banks[7:0] u_buffer.g_port[0].u_stage.g_slot[0].value[271:264]
connect -nounset -set probe_slot_banks[15:8] u_buffer.g_port[0].u_stage.g_slot[1].value[271:264]
connect -nounset -set probe_slot_banks[23:16] u_buffer.g_port[0].u_stage.g_slot[2].value[271:264]
connect -nounset -set probe_used[5:3] u_buffer.g_port[1].u_stage.used
connect -nounset -set probe_read_slot[3:2] u_buffer.g_port[1].u_stage.read_slot
connect -nounset -set probe_write_slot[3:2] u_buffer.g_port[1].u_stage.write_slot
connect -nounset -set probe_slot_banks[31:24] u_buffer.g_port[1].u_stage.g_slot[0].value[271:264]
connect -nounset -set probe_slot_banks[39:32] u_buffer.g_port[1].u_stage.g_slot[1].value[271:264]
connect -nounset -set probe_slot_banks[47:40] u_buffer.g_port[1].u_stage.g_slot[2].value[271:264]
connect -nounset -set probe_used[8:6] u_buffer.g_port[2].u_stage.used
connect -nounset -set probe_read_slot[5:4] u_buffer.g_port[2].u_stage.read_slot
connect -nounset -set probe_write_slot[5:4] u_buffer.g_port[2].u_stage.write_slot
connect -nounset -set probe_slot_banks[55:48] u_buffer.g_port[2].u_stage.g_slot[0].value[271:264]
connect -nounset -set probe_slot_banks[63:56] u_buffer.g_port[2].u_stage.g_slot[1].value[271:264]
connect -nounset -set probe_slot_banks[71:64] u_buffer.g_port[2].u_stage.g_slot[2].value[271:264]
connect -nounset -set probe_used[11:9] u_buffer.g_port[3].u_stage.used
connect -nounset -set probe_read_slot[7:6] u_buffer.g_port[3].u_stage.read_slot
connect -nounset -set probe_write_slot[7:6] u_buffer.g_port[3].u_stage.write_slot
connect -nounset -set probe_slot_banks[79:72] u_buffer.g_port[3].u_stage.g_slot[0].value[271:264]
connect -nounset -set probe_slot_banks[87:80] u_buffer.g_port[3].u_stage.g_slot[1].value[271:264]
connect -nounset -set probe_slot_banks[95:88] u_buffer.g_port[3].u_stage.g_slot[2].value[271:264]
connect -nounset -set probe_last[1:0] u_buffer.g_bank[0].u_arbiter.last
connect -nounset -set probe_last[3:2] u_buffer.g_bank[1].u_arbiter.last
connect -nounset -set probe_last[5:4] u_buffer.g_bank[2].u_arbiter.last
connect -nounset -set probe_last[7:6] u_buffer.g_bank[3].u_arbiter.last
connect -nounset -set probe_last[9:8] u_buffer.g_bank[4].u_arbiter.last
connect -nounset -set probe_last[11:10] u_buffer.g_bank[5].u_arbiter.last
connect -nounset -set probe_last[13:12] u_buffer.g_bank[6].u_arbiter.last
connect -nounset -set probe_last[15:14] u_buffer.g_bank[7].u_arbiter.last
connect -nounset -set probe_head_valid u_buffer.head_valid
connect -nounset -set probe_head_banks u_buffer.head_banks
connect -nounset -set probe_head_waited u_buffer.head_waited
connect -nounset -set probe_crowded u_buffer.crowded
connect -nounset -set probe_pop u_buffer.pop
connect -nounset -set probe_overflow u_buffer.overflow
connect -nounset -set probe_read_valid u_buffer.read_valid
connect -nounset -set probe_read_group u_buffer.read_group
