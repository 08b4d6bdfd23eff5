# Metal-only edit of release 2.1 for eco/pairing_restart_2_2.patch
#
# gate NAME MASTER PIN NET ... : a new gate on an unused spare of MASTER, with output net eco_NAME; an input given as
#     "tie" stays on its spare tie net, and the output pin given as "out" drives eco_NAME where the master has two
# scan NAME : link the spare flip-flop of gate NAME into the scan chain of the nearest flop on its clock net
# connect INSTANCE PIN NET WAS : move a pin of the released netlist from net WAS to net NET
# select slack : choose each spare by the wire that it adds to the nets it joins, each weighed by its setup slack at
#     the slow corner, in place of the distance to the centre of its cells
#
# The names below are those of the release 2.1 database, whose final DEF eco/release_2_1.sha256 fixes.

select slack

# Waiting flag of each engine, high from reset or a restart until the first bound
gate waiting_0 sg13g2_nor2_1 A u_core.g_plate[0].u_engine.u_progress.started B u_core.g_plate[0].u_engine.u_progress.progress[16]
gate waiting_1 sg13g2_nor2_1 A u_core.g_plate[1].u_engine.u_progress.started B u_core.g_plate[1].u_engine.u_progress.progress[16]

# Selector stages and the pairing unit's register, in step with the progress time
gate weighed_waiting_0 sg13g2_sdfrbp_1 D eco_waiting_0 Q out
scan weighed_waiting_0
gate waiting_out_0 sg13g2_sdfrbp_1 D eco_weighed_waiting_0 Q out
scan waiting_out_0
gate waiting_held_0 sg13g2_sdfrbp_1 D eco_waiting_out_0 Q out
scan waiting_held_0

gate weighed_waiting_1 sg13g2_sdfrbp_1 D eco_waiting_1 Q out
scan weighed_waiting_1
gate waiting_out_1 sg13g2_sdfrbp_1 D eco_weighed_waiting_1 Q out
scan waiting_out_1
gate waiting_held_1 sg13g2_sdfrbp_1 D eco_waiting_out_1 Q out
scan waiting_held_1

# Settled plates of each search
# Synthesis keeps the drained compare of each reader in inverted form, buffered once for its loads in the window
# logic. The bound and the window-end terms take it from a mux that passes the waiting flag while the plate is
# drained, so a drained plate bounds the other only with a progress time of its own epoch. The compare's other loads,
# the reader's request among them, stay on it.
gate unsettled_prompt_0 sg13g2_mux2_1 A0 eco_waiting_held_0 A1 net6483 S net6483
connect _039054_ A1 eco_unsettled_prompt_0 net6483
connect _042728_ B1 eco_unsettled_prompt_0 net6483

gate unsettled_prompt_1 sg13g2_mux2_1 A0 eco_waiting_held_1 A1 net6481 S net6481
connect _034317_ A2 eco_unsettled_prompt_1 net6481
connect _042827_ B eco_unsettled_prompt_1 net6481

gate unsettled_delayed_0 sg13g2_mux2_1 A0 eco_waiting_held_0 A1 net6784 S net6784
connect _033758_ A2 eco_unsettled_delayed_0 net6784
connect _042145_ B1 eco_unsettled_delayed_0 net6784

gate unsettled_delayed_1 sg13g2_mux2_1 A0 eco_waiting_held_1 A1 net6783 S net6783
connect _039194_ A1 eco_unsettled_delayed_1 net6783
connect _042386_ B eco_unsettled_delayed_1 net6783
