# Release 1.2's base, as built from commit 61db1ca in run rel16 (and again
# by a build of commit 2d3c8dd), written by make base-digests on that build.
# Paths are relative to the build folder.
d4f9b85fd87e71da3915755c2f2924c420e86d708b3feb20914fe88f497737e4  drx_tile/final.def
744ddfe361cc4f40d75f1a5cd434a23be5eae22df21a95317e3f96fe000f3842  drx_tile/final.v
6323b1764027a65418d9e27d773d6989641c40f11a67d30e6a5fc3d39b6ab6a2  drx_tile/views/drx_tile.lef
ad97ff82dcc29812e26949ac86746050d145ae8b2059394b499a14482339a022  drx_top/final.def
19b3d9aace52c0759c1f5d0c2a48636b1ed98f471e21fdf565cc334918630bcd  drx_top/final.v
14b0fa2cf98a3987edbf310da91bf7f7a2fe34128bd7e25f006f03fa51a137de  drx_top/views/drx_top.lef
