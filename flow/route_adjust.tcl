# Global routing layer adjustments

# Reserve less of each layer than the platform does. The bands between the
# memory rows carry all horizontal wiring across the block, and met1 and met2
# keep the larger share for pin access.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3-met5 0.1
