41710949b26109995822a6d23f8ef40919b009de387934be86b0b18530ca288d  final.def
