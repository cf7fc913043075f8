# A hold margin of 16 ps at the tree step took more than 2,100 buffers, so
# only this repair, which sees the routed clock nets' estimate, keeps it.
set ::env(HOLD_SLACK_MARGIN) 16
set ::env(SLEW_MARGIN) 40

# No net drives more than 24 pins after this repair. With 40% of slew margin
# here, run P11's scan enable still reached 378 ps at FF at its leaves on the
# extracted layout, against 320: one BUFx12f drove 16 buffers, and one of
# those a BUFx24 with 99 SE pins.
set_max_fanout 24 [current_design]
