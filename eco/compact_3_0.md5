303506fd91139a76bc29c43f88011bc6  final.def
