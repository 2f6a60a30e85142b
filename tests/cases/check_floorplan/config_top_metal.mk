# Settings with signal routing up to TopMetal1

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
