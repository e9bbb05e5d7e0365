# ------------------------------------------------------------------------
# wrong_layer.mk    Settings that route above the seven-layer stack
# ------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M9
