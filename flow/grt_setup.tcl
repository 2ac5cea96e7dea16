# Global route setup

# Derate M6 by 15% instead of a quarter
# Over the memories M6 is the only horizontal layer, and there it carries straight
# wires without pins or vias, which need less of the headroom that the stock
# quarter keeps for pin access. A region adjustment can only cut capacity further,
# so the layer as a whole takes the lower value; it is a quarter full elsewhere.
set_global_routing_layer_adjustment M6 0.15
