e13ad3f843cc5e72310de121ae7211f0030b427c93487537941634eaa0b2772a  final.def
