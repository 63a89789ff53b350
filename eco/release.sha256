035ab888919faa75a9f069ded90df5a5dadcba18dfee969b916e4b2967313500  final.def
