2e7fcc14badd37c8b0d327774e5f9ad0d185402673f0c15fa3bc2be12605f50a  build/flow/final.def
