2a76163a63559853607f862feba2704e20b22cfffab241f129c5e003c2d28b06  build/flow/final.def
