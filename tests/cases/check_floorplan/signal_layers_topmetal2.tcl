set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2
