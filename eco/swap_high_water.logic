# Set tag at the lock and output high-water reports as gates on the base's routed nets
#
# slot_set loads the value that active_set takes at the same edge: both inputs of the slot_set gate that
# carried active_set and the reset move to u_schedule._272_, active_set's own next value, which is zero in
# reset. No spare is needed.
#
# The output buffer reports a pair after each write and before each drain read. report_valid is set on a
# write or a drain read outside reset and unlocked cycles, and report_pair takes the written pair on a
# write and the drained pair otherwise. Writes come in odd frame cycles and drain reads in even ones, so
# the old gates of occupancy bits 1 to 7 (count + 2) and of the overflow flag take report_valid in even
# frame cycles in place of their enable, and an AOI21 adds the plain count in odd ones. The reset and lock
# arrive late, so for the occupancy they enter at the last gate, a NOR2. report_valid's and report_pair[2]'s
# old D nets, and the drain channel's bits from the schedule, also run on M5 to M7 and are routed again.
# Gates come in the order of their slack, since each takes the nearest free spare.
#
# gate NAME MASTER PIN=NET ...   a gate on a spare, its output net named after it
# sinks OLD NEW                  every sink of OLD moves to NEW
# pin INSTANCE PIN NET           one pin moves to NET

# SLOT SET
pin u_schedule._533_ A1 u_schedule._272_
pin u_schedule._533_ C1 u_schedule._272_

# OCCUPANCY
gate occupancy7_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy7_low
pin u_output_buffer.occupancy[7]$_DFF_P_ D occupancy7_next
gate occupancy6_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy6_low
pin u_output_buffer.occupancy[6]$_DFF_P_ D occupancy6_next
gate occupancy5_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy5_low
pin u_output_buffer.occupancy[5]$_DFF_P_ D occupancy5_next
gate occupancy4_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy4_low
pin u_output_buffer.occupancy[4]$_DFF_P_ D occupancy4_next
gate occupancy3_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy3_low
pin u_output_buffer.occupancy[3]$_DFF_P_ D occupancy3_next
gate occupancy2_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy2_low
pin u_output_buffer.occupancy[2]$_DFF_P_ D occupancy2_next
gate occupancy1_next NOR2x1_ASAP7_75t_L A=report_off B=occupancy1_low
pin u_output_buffer.occupancy[1]$_DFF_P_ D occupancy1_next
gate occupancy7_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0514_ B=u_output_buffer._0987_
gate occupancy6_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0507_ B=u_output_buffer._0986_
gate occupancy5_low AOI21x1_ASAP7_75t_L A1=report_odd A2=held_bit5 B=u_output_buffer._0985_
gate occupancy4_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0497_ B=u_output_buffer._0984_
gate occupancy3_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0491_ B=u_output_buffer._0983_
gate occupancy2_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0485_ B=u_output_buffer._0982_
gate occupancy1_low AOI21x1_ASAP7_75t_L A1=report_odd A2=u_output_buffer._0481_ B=u_output_buffer._0981_
gate held_bit5 INVx2_ASAP7_75t_L A=u_output_buffer._0502_
gate report_odd NOR2x1_ASAP7_75t_L A=u_output_buffer._0108_ B=_0168_
gate report_write NOR2x1_ASAP7_75t_L A=u_output_buffer._0108_ B=frame_odd
pin u_output_buffer._1787_ A report_write
pin u_output_buffer._1788_ C report_write
pin u_output_buffer._1789_ C report_write
pin u_output_buffer._1790_ C report_write
pin u_output_buffer._1792_ C report_write
pin u_output_buffer._1793_ A3 report_write
pin u_output_buffer._1793_ B3 report_write
gate report_write_low INVx2_ASAP7_75t_L A=report_write
pin u_output_buffer._1791_ B report_write_low
gate report_off INVx2_ASAP7_75t_L A=net2608
gate frame_odd INVx2_ASAP7_75t_L A=_0168_

# OVERFLOW
gate overflow_enable NOR2x1_ASAP7_75t_L A=u_output_buffer._0978_ B=frame_odd
pin u_output_buffer._1986_ A2 overflow_enable
pin u_output_buffer._1986_ B1 overflow_enable

# REPORT PAIR
gate report_pair0_next AO22x1_ASAP7_75t_L A1=write_now A2=net2632 B1=u_output_buffer._0914_ B2=drain_channel1
pin u_output_buffer.report_pair[0]$_DFF_P_ D report_pair0_next
gate report_pair1_next AO22x1_ASAP7_75t_L A1=write_now A2=net2634 B1=u_output_buffer._0914_ B2=drain_channel2
pin u_output_buffer.report_pair[1]$_DFF_P_ D report_pair1_next
gate report_pair2_next AO22x1_ASAP7_75t_L A1=write_now A2=u_output_buffer._0623_ B1=u_output_buffer._0914_ B2=drain_channel3
pin u_output_buffer.report_pair[2]$_DFF_P_ D report_pair2_next
gate write_now INVx2_ASAP7_75t_L A=u_output_buffer._0914_
gate drain_channel1 INVx2_ASAP7_75t_L A=_0170_
gate drain_channel2 INVx2_ASAP7_75t_L A=_0171_
gate drain_channel3 INVx2_ASAP7_75t_L A=_0172_

# REPORT VALID
gate report_valid_next NOR2x1_ASAP7_75t_L A=report_none B=report_off
pin u_output_buffer.report_valid$_DFF_P_ D report_valid_next
gate report_none NOR2x1_ASAP7_75t_L A=write_now B=u_output_buffer._0404_
