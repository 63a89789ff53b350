f4d0bb01e36adc76a5a5834b22644efeceaa8fced3bee21690ec62fcb8bde5e5  final.def
