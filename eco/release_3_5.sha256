460574551ca0db3fb218f845b2fcd6964ab96542942d3e1150564cc8e922bf59  build/flow/final.def
