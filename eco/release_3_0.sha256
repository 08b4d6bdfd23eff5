7df296c62d5bf7bc0945ea24364833e35ceb53a87c0a4fce71916ad09b4684db  build/flow/final.def
