62d760d265d8134ee4fca42e5e206b6f9c23d826ef7f1f9efa0328ba0447c25c  final.def of release 1.0 (commit 20e0cd8)
