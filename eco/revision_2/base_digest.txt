# Digest of the base top's final DEF, release 1.4 (commit 137cf52)
# Written by flow/check/def_digest.py from a clean build of that commit.
# Section, count of lines or entries, and SHA-256.
DIEAREA 1 10d2d4672a3eff38a0fb9b18c50c949c61ec204c5e52d6d6fac6a6061101d489
ROW 2546 34662c5e3edba50d16998cf68f6746221783e6e06bc2c575eccfed72255ce40d
COMPONENTS 282967 4a5d16340ebcd448865b8600142749cc7835f6ccc4dd349fcfe35fae3e7079ac
PINS 726 41f0f6fc782f0c61183c5f85c31bfda86d851cf2fcf67f86c85d7216662a2e88
BLOCKAGES 5 c4b259ba7dcc4b7f40f200d104ceb670fc7b4f9e0bc8d17458edde583b42a118
SPECIALNETS 2 f1f10504f79bbd9333fc31f8bdb7e8f88af7fbf40d614231b4cf524a4c54a942
NETS 31017 82a354b34415a99b871777bfafa483f4734d6aae05f600e0b7c32ada1117129e
layout 317264 fd54abe1e7c025069dffe736a9337946aae19d11b182f69bf26552c274f7aa66
