# Metal-only edit of release 2.0 for eco/lane_ingress_2_1.patch
#
# gate NAME MASTER PIN NET ... : a new gate on the nearest unused spare of MASTER, with output net eco_NAME; an input
#     given as "tie" stays on its spare tie net, and the output pin given as "out" drives eco_NAME where the
#     master has two
# scan NAME : link the spare flip-flop of gate NAME into the scan chain of the nearest flop on its clock net
# connect INSTANCE PIN NET WAS : move a pin of the released netlist from net WAS to net NET
#
# The names below are those of the release 2.0 database, whose final DEF eco/release.sha256 fixes.

# Live lanes of the release unit, a cycle after they start to report
# A spare flip-flop per lane keeps the lane's reporting term of the last cycle, inverted. It joins the stale
# register at the early input of the gate that forms the lane's live term, so the late reporting term keeps its
# path to the R candidate. That gate also fed the lane ingress's joined_now, which keeps the old term from a gate of
# its own.
gate unreported_0 sg13g2_sdfrbp_1 D _002652_ Q out
scan unreported_0
gate held_low_0 sg13g2_nor2_1 A u_core.u_release.stale[0] B eco_unreported_0
gate held_0 sg13g2_inv_1 A eco_held_low_0
connect _034659_ A eco_held_0 u_core.u_release.stale[0]
gate joined_live_0 sg13g2_nor2_1 A u_core.u_release.stale[0] B _002652_
connect _034661_ B eco_joined_live_0 _002654_

gate unreported_1 sg13g2_sdfrbp_1 D _011668_ Q out
scan unreported_1
gate held_low_1 sg13g2_nor2_1 A u_core.u_release.stale[1] B eco_unreported_1
gate held_1 sg13g2_inv_1 A eco_held_low_1
connect _043674_ A eco_held_1 u_core.u_release.stale[1]
gate joined_live_1 sg13g2_nor2_1 A u_core.u_release.stale[1] B _011668_
connect _043835_ A eco_joined_live_1 _011829_

gate unreported_2 sg13g2_sdfrbp_1 D _009054_ Q out
scan unreported_2
gate held_low_2 sg13g2_nor2_1 A u_core.u_release.stale[2] B eco_unreported_2
gate held_2 sg13g2_inv_1 A eco_held_low_2
connect _042313_ A eco_held_2 u_core.u_release.stale[2]
gate joined_live_2 sg13g2_nor2_1 A u_core.u_release.stale[2] B _009054_
connect _042315_ B eco_joined_live_2 _010308_

# Lane 3 has its reporting term only in true form, so an inverter gives the flip-flop and the ingress its complement.
gate unreporting_3 sg13g2_inv_1 A _007732_
gate unreported_3 sg13g2_sdfrbp_1 D eco_unreporting_3 Q out
scan unreported_3
gate held_low_3 sg13g2_nor2_1 A u_core.u_release.stale[3] B eco_unreported_3
gate held_3 sg13g2_inv_1 A eco_held_low_3
connect _039739_ A_N eco_held_3 u_core.u_release.stale[3]
gate joined_live_3 sg13g2_nor2_1 A u_core.u_release.stale[3] B eco_unreporting_3
gate joined_dead_3 sg13g2_inv_1 A eco_joined_live_3
connect _039740_ B eco_joined_dead_3 _007733_

# Far test of each lane ingress before R is valid
# The gate that ANDs pass_against_release into the far test gets a constant 1 there, from a spare NAND whose inputs
# stay tied low. pass_against_release keeps its other load, the join test.
gate far_0 sg13g2_nand2_1 A tie B tie
connect _034654_ D eco_far_0 u_core.g_lane[0].u_ingress.pass_against_release
gate far_1 sg13g2_nand2_1 A tie B tie
connect _043832_ C eco_far_1 u_core.g_lane[1].u_ingress.pass_against_release
gate far_2 sg13g2_nand2_1 A tie B tie
connect _042311_ B eco_far_2 u_core.g_lane[2].u_ingress.pass_against_release
gate far_3 sg13g2_nand2_1 A tie B tie
connect _039800_ B eco_far_3 u_core.g_lane[3].u_ingress.pass_against_release

# Start of R once every enabled lane is live
# Each lane's term of the start test took the lane's joined register, and takes its new live term instead.
connect _044650_ A_N _002654_ u_core.g_lane[0].u_ingress.joined_state
connect _044651_ A_N _011669_ u_core.g_lane[1].u_ingress.joined_state
connect _044653_ A_N _010308_ u_core.g_lane[2].u_ingress.joined_state
connect _044652_ A_N _012635_ u_core.g_lane[3].u_ingress.joined_state
