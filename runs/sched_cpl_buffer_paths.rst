Top-level placement: completion buffer paths
============================================

The second top-level run placed ``kamenz_sched`` by wire length, repaired slew, capacitance and fanout (11,044 buffers) and legalized it. Before setup repair, the worst slack at SS was -2,486 ps and 8,788 endpoints failed. The longest paths are RTL paths of the completion buffer that take several units in one cycle, so placement and repair cannot close them.

The worst path starts at the read pointer of the staging FIFO of port 2 and ends at the tag state of group 0. Its nets name the units that it passes:

.. code-block:: text

    u_cpl_buffer.g_port[2].u_stage.read_pointer[1]_reg   (start, 0 ps)
    u_cpl_buffer.head_bank[8]                            staging head, bank of the beat
    u_cpl_buffer.g_bank[1].request[2]                    bank arbiter request
    u_cpl_buffer.bank_waited[1]
    u_cpl_buffer.banks_free[0]                           arbiter result, 1,089 ps
    u_cpl_buffer.u_select.g_group[0].u_pick.request[159] line selector, row pick over 256 rows
    u_cpl_buffer.u_select.g_group[0].u_pick.later_index[0]
    u_cpl_buffer.u_select.group_row[0][0]
    u_cpl_buffer.launch_row[0]                           row launched, 2,908 ps
    u_cpl_buffer.g_group[0].u_state.no_data[48]_reg/D    (end, 3,604 ps)
    -2486.3   slack (VIOLATED)

The bank arbitration, the row pick over 256 tags and the update of the tag state run in one cycle, with about 60 cells in series. The other failing groups come from the same units:

=================================================  ==============
Endpoints                                          Worst slack
=================================================  ==============
Tag state (``u_cpl_buffer.g_group[*].u_state``)    -2,486 ps
Bank address pins (``addr_in``)                    -2,193 ps
Output stage (``u_cpl_buffer.u_output``)           -2,182 ps
Steering FIFOs (``g_steer[*].u_fifo``)             -934 ps
Map node (``u_map_node``)                          +22 ps
Home-agent outputs (``ha_*``)                      +224 ps
=================================================  ==============

The fix belongs in the RTL. The arbiter's free-bank result and the selected row each need a register of their own before they reach the tag state and the bank address, which the line path's budget of 7 cycles allows. Note that repair inserted chains of long-wire buffers (``wire11289`` to ``wire11287``) from the fenced staging FIFOs above the keep-out to the tag state, which lies near the banks, so moving the tag state next to the staging FIFOs would also shorten this path.

``scan_en`` also misses at the partition pins (-383 ps at ``g_port[0].u_port/scan_en``). It arrives 670 ps after its input delay of 353 ps, through the same buffer tree that reaches the top's 13,420 scan flops, and each partition needs it by 640 ps. Hold was +11.7 ps with ideal clocks. Setup repair was started on this database and stopped after 13 minutes, still in its first pass, so the top's placed database is the legalized one without setup repair. It holds 85,151 cells (12,118 um2, 9.0% SLVT) at 64.9% utilization, with partitions and banks counted as macros.
