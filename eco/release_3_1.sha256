8299a56bc97dd4d6a6f5ecb8198bd41d18f40c9d68b2fb906948facf20cbc86c  build/flow/final.def
