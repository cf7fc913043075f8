# A hold margin of 16 ps at the tree step took more than 2,100 buffers, so
# only this repair, which sees the routed clock nets' estimate, keeps it.
set ::env(HOLD_SLACK_MARGIN) 16
