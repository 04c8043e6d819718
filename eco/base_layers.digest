# scripts/base_layer_digest.py --run make_signoff_6 --out eco/rev1/base_layers.digest GDS, where GDS is the chip GDS of run make_signoff_6 (flow/mrc_chip/results/ihp-sg13g2/mrc_chip/base/mrc_chip.gds in its build folder)
# top cell mrc_chip, dbu 0.001 um; base layers are all but layers 8 19 10 29 30 49 50 66 67 125 126 133 134; polygons merged and cut at a 200 um grid from the origin; sha256
# layer      name                polygons      texts  digest
  1/0      Activ.drawing         375523          0  25ecdfd01edd9b7b95030fc476d2e67089239cd8b007a5b7cdd79045c58dda2e
  1/22     Activ.filler           36585          0  e1d88ea05fb5851daad48fc186eb72c9a734a4103150eef575f228514a78cef3
  5/0      GatPoly.drawing       824618          0  4786566257a7e6b464bcac3067e7ced527f0fb17981ef6187e4a2b499888ea1c
  5/22     GatPoly.filler         36158          0  8bd55782285fcc6bc02daa3f96ccdf83cbcfd70afa80196674231ce29a1618f2
  6/0      Cont.drawing        10634008          0  d413686a704cf50133bb412145c94d6f0838e5e4a0515ea7d26ae648adfef8ca
  9/0      Passiv.drawing           145          0  84accde056147fbf455404ed24db463c39704db7c0d50d35f71e3e359e178d6f
 14/0      pSD.drawing            26177          0  150230f35ab26ab1dcb75c13a285493646bea499a83581e999e0b97887301444
 16/0      DigiBnd.drawing          122          0  479600bc6b7aae95e85e9c7ce1005954da981359929caf3e49646ff403e917c2
 25/0      SRAM.drawing              70          0  088b4fa032de12b367bcaa90eff26c5ed56706fb38eb6add398450fe01f1c1a5
 28/0      SalBlock.drawing          43          0  640ec4eac9b46aee16d781e949372040275417e4409d7c6f65ddc0e357a3318b
 31/0      NWell.drawing           5030          0  fbdadb1ad1aa54ae3a534aca0764b186fc6f21a9c2b9a1d7d540883b5022b0db
 39/0      EdgeSeal.drawing          48          0  8f96ade658080c5c0a672377fae6abe4260e57031ad67ca003e519f36dcd7fb8
 39/4      EdgeSeal.boundary        169          0  6de88a467594a8a6ca7ae517bf2818545e66e1046e801047255453c734fa0ee1
 40/0      Substrate.drawing        802          0  3e94e84638251554b388d076a1705e841bb09b9b787ff5302f88dd37a6e83051
 41/0      dfpad.drawing             98          0  f5634087f62aa045c076c222d039c30109fa1d4166f6ca656c10ee62651c3f9a
 44/0      ThickGateOx.drawing       145          0  861f4d2d9152034a0293d840c3d3554f042b3743969f37286b09c828be3cb052
 63/0      TEXT.drawing               0    2425749  3203ceaf61e797918a90306e72badd12b30ea470c4f1a4de6a5f37e53be74478
 99/31     Recog.diode              978          0  63a913b8cde21bed584a5bca6fa9bf6a4c1e550d1619338bf3e63e51c44e2ec1
111/0      EXTBlock.drawing          43          0  5a3431af0bb72a4fc1b856c5d8963d30e8a92e0aab141fa35f918cd29806d8de
189/4      prBoundary.boundary       169          0  6de88a467594a8a6ca7ae517bf2818545e66e1046e801047255453c734fa0ee1
overall    -                   11940931    2425749  8c06e83cf7a08d6f80fa87be5a53cd81da6dba46130a597b65b3b7be16dc0719
