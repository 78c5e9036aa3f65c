# Read-to-clear counters as gates on the base's synthesized nets
#
# Each counter's clear-or-reset net, an AO21 of its register decode, the write-qualified access strobe
# u_csr.u_core._0216_ and the core reset _0069_, is cut. A spare AO22 takes the access strobe without
# its write qualifier (u_csr.u_core._0215_) and the reset on both B inputs, and every sink of the old
# net moves to it. The clock gates' enables and the clears of bits 15 to 1 follow from that net.
# Bit 0 takes the event when it meets a clear: a NOR2 of the inverted event register and the reset
# gives the event outside reset, and a second AO22, its A inputs both on the old next value of bit 0,
# adds it to that value in the flop's D input. Only nets that keep their names through the layout are
# named: the layout rebuffers some inverted clears.
#
# gate NAME MASTER PIN=NET ...   a gate on a spare, its output net named after it
# sinks OLD NEW                  every sink of OLD moves to NEW
# pin INSTANCE PIN NET           one pin moves to NET

# SYNC_ERRORS
gate sync_errors_clear AO22x1_ASAP7_75t_L A1=u_csr.u_core._0227_ A2=u_csr.u_core._0215_ B1=_0069_ B2=_0069_
sinks u_csr.u_core.u_sync_errors._015_ sync_errors_clear
gate sync_errors_event NOR2x1_ASAP7_75t_L A=u_csr.u_core._0093_ B=_0069_
gate sync_errors_first AO22x1_ASAP7_75t_L A1=u_csr.u_core.u_sync_errors._031_ A2=u_csr.u_core.u_sync_errors._031_ B1=sync_errors_clear B2=sync_errors_event
pin u_csr.u_core.u_sync_errors.count[0]$_DFFE_PP_ D sync_errors_first

# EMPTY_CYCLES
gate empty_cycles_clear AO22x1_ASAP7_75t_L A1=u_csr.u_core._0231_ A2=u_csr.u_core._0215_ B1=_0069_ B2=_0069_
sinks u_csr.u_core.u_empty_cycles._025_ empty_cycles_clear
gate empty_cycles_event NOR2x1_ASAP7_75t_L A=u_csr.u_core._0097_ B=_0069_
gate empty_cycles_first AO22x1_ASAP7_75t_L A1=u_csr.u_core.u_empty_cycles._031_ A2=u_csr.u_core.u_empty_cycles._031_ B1=empty_cycles_clear B2=empty_cycles_event
pin u_csr.u_core.u_empty_cycles.count[0]$_DFFE_PP_ D empty_cycles_first

# RELOCKS
gate relocks_clear AO22x1_ASAP7_75t_L A1=u_csr.u_core._0234_ A2=u_csr.u_core._0215_ B1=_0069_ B2=_0069_
sinks u_csr.u_core.u_relocks._023_ relocks_clear
gate relocks_event NOR2x1_ASAP7_75t_L A=u_csr.u_core._0098_ B=_0069_
gate relocks_first AO22x1_ASAP7_75t_L A1=u_csr.u_core.u_relocks._029_ A2=u_csr.u_core.u_relocks._029_ B1=relocks_clear B2=relocks_event
pin u_csr.u_core.u_relocks.count[0]$_DFFE_PP_ D relocks_first

# SWAPS_IGNORED
gate swaps_ignored_clear AO22x1_ASAP7_75t_L A1=u_csr.u_core._0236_ A2=u_csr.u_core._0215_ B1=_0069_ B2=_0069_
sinks u_csr.u_core.u_swaps_ignored._022_ swaps_ignored_clear
gate swaps_ignored_event NOR2x1_ASAP7_75t_L A=u_csr.u_core._0096_ B=_0069_
gate swaps_ignored_first AO22x1_ASAP7_75t_L A1=u_csr.u_core.u_swaps_ignored._028_ A2=u_csr.u_core.u_swaps_ignored._028_ B1=swaps_ignored_clear B2=swaps_ignored_event
pin u_csr.u_core.u_swaps_ignored.count[0]$_DFFE_PP_ D swaps_ignored_first
