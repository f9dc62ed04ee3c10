# conb_1 spacing holds through the repair legalizations
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# reserve for detailed routing
# The detailed router needs little of each gcell beyond its pins here. With 0.2 on every layer
# the centre of the south band ran a few tracks short, and with 0.1 the channel between B3 and
# the hold bank still did on met2, which carries the hold bank's port 0 wiring. The vertical
# layers therefore keep no reserve. With the spare clusters in the south band, met3 ran one track
# short under the hold bank at 0.1, and keeps 0.05.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0
