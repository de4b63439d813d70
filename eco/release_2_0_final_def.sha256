# sha256 of release 2.0's final.def as run 18 built it from a clean checkout of commit 29cebac
d8ceb88a91eb0b93a02fd83ba0b5e19353253cf2545507c4161b1291be59b35f  final.def
