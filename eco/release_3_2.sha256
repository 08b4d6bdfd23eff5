69be818f284d3d17d6ec49563349f75b7885732df78ef50a2b22e57298467600  build/flow/final.def
