# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the margin, to keep slack in hand; on an
# extracted layout that took 709 delay cells for one end under the margin. With this option it pads only
# the ends under the margin, as OpenROAD's repair does.
set ::hold_repair_options {-hold_missed_only}
