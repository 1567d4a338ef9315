# Change list of release 2.2: STATUS [6], count underflow, in the spares of release 2.1
# action     instance                           pin  net                          reason

# Underflow pulse register in group g04, beside file 1's modify stage
disconnect   spare_g04_aoi22                    A1   spare_g04_tie_lo             the gate takes file 0's underflow with file 0's modify valid
connect      spare_g04_aoi22                    A1   _022209_                     file 0's modify stage: add, debit and borrow (new_underflow[0] of the patched counters)
disconnect   spare_g04_aoi22                    A2   spare_g04_tie_lo             second input of file 0's term
connect      spare_g04_aoi22                    A2   _034107_                     modify_valid[0], inverted from its register's QN
disconnect   spare_g04_aoi22                    B1   spare_g04_tie_lo             the gate takes file 1's underflow with file 1's modify valid
connect      spare_g04_aoi22                    B1   _023162_                     file 1's modify stage: add, debit and borrow (new_underflow[1] of the patched counters)
disconnect   spare_g04_aoi22                    B2   spare_g04_tie_lo             second input of file 1's term
connect      spare_g04_aoi22                    B2   _045065_                     modify_valid[1], inverted from its register's QN
connect      spare_g04_aoi22                    Y    eco1_underflow_any_n         no debit of a valid modify cycle stopped at 0
disconnect   spare_g04_nor2_0                   A    spare_g04_tie_lo             the gate clears the pulse under reset
connect      spare_g04_nor2_0                   A    eco1_underflow_any_n         either file's underflow, inverted
disconnect   spare_g04_nor2_0                   B    spare_g04_tie_lo             reset input of the pulse register
connect      spare_g04_nor2_0                   B    net13283                     the counters' reset, the nearest copy of its buffer tree to g04
connect      spare_g04_nor2_0                   Y    eco1_underflow_pulse_next    next state of the pulse register
disconnect   spare_g04_sdfh_0                   D    spare_g04_tie_lo             the spare flop becomes the pulse register u_live_counters.underflow
connect      spare_g04_sdfh_0                   D    eco1_underflow_pulse_next    set on the edge that sets u_live_counters.saturated

# Sticky register in group g08, beside the configuration registers
disconnect   spare_g08_ao22                     A1   spare_g08_tie_lo             the gate keeps the sticky bit unless CONTROL [1] is written
connect      spare_g08_ao22                     A1   spare_g08_sdfh_0_scan_qn     the sticky register's QN, which also feeds the next flop of its chain
disconnect   spare_g08_ao22                     A2   spare_g08_tie_lo             tied with A1, so that the gate is an OR of QN and the clear
connect      spare_g08_ao22                     A2   spare_g08_sdfh_0_scan_qn     the sticky register's QN
disconnect   spare_g08_ao22                     B1   spare_g08_tie_lo             first half of the clear
connect      spare_g08_ao22                     B1   net2791                      reg_wr_data[1], the ring node's write-data register bit 1
disconnect   spare_g08_ao22                     B2   spare_g08_tie_lo             second half of the clear
connect      spare_g08_ao22                     B2   _039549_                     write_new with reg_wr_addr equal to CONTROL
connect      spare_g08_ao22                     Y    eco1_underflow_keep_n        sticky bit clear or being cleared
disconnect   spare_g08_aoi22                    A1   spare_g08_tie_lo             the gate sets the sticky bit from the pulse, ahead of the clear
connect      spare_g08_aoi22                    A1   spare_g04_sdfh_0_scan_qn     the pulse register's QN, which also feeds the next flop of its chain
disconnect   spare_g08_aoi22                    A2   spare_g08_tie_lo             second input of the keep term
connect      spare_g08_aoi22                    A2   eco1_underflow_keep_n        sticky bit clear or being cleared
disconnect   spare_g08_aoi22                    B1   spare_g08_tie_lo             reset input of the sticky register
connect      spare_g08_aoi22                    B1   net6801                      the core registers' reset, the nearest copy of its buffer tree to g08
disconnect   spare_g08_aoi22                    B2   spare_g08_tie_lo             tied with B1
connect      spare_g08_aoi22                    B2   net6801                      the core registers' reset
connect      spare_g08_aoi22                    Y    eco1_underflow_sticky_next   next state of the sticky register
disconnect   spare_g08_sdfh_0                   D    spare_g08_tie_lo             the spare flop becomes the sticky register u_config_regs.underflow
connect      spare_g08_sdfh_0                   D    eco1_underflow_sticky_next   set over clear, as STATUS [3]

# STATUS term of reg_rd_data[6] in group g07, on the way to the update queue's entry register
disconnect   spare_g07_oai22                    A1   spare_g07_tie_lo             the gate ORs the sticky bit into bit 6 when STATUS is read
connect      spare_g07_oai22                    A1   _048307_                     sweep_word not equal to STATUS
disconnect   spare_g07_oai22                    A2   spare_g07_tie_lo             second input of the STATUS term
connect      spare_g07_oai22                    A2   spare_g08_sdfh_0_scan_qn     the sticky register's QN
disconnect   spare_g07_oai22                    B1   spare_g07_tie_lo             the rest of reg_rd_data[6]
connect      spare_g07_oai22                    B1   _048405_                     reg_rd_data[6] of release 2.1, inverted, ahead of its output inverter
disconnect   spare_g07_oai22                    B2   spare_g07_tie_lo             tied with B1
connect      spare_g07_oai22                    B2   _048405_                     reg_rd_data[6] of release 2.1, inverted
connect      spare_g07_oai22                    Y    eco1_status_read_6           reg_rd_data[6] with the STATUS term
disconnect   u_ring_node.send_entry[14]$_DFFE_PP_ D _048406_                     the entry bit of reg_rd_data[6] leaves the output inverter of release 2.1
connect      u_ring_node.send_entry[14]$_DFFE_PP_ D eco1_status_read_6           the entry bit takes reg_rd_data[6] with the STATUS term
