# Abstract of edge_smoother for the chip top, written by views/abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO edge_smoother
  FOREIGN edge_smoother 0 0 ;
  CLASS BLOCK ;
  SIZE 2162.88 BY 1096.2 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1497.02 0 1497.22 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1497.5 0 1497.7 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1497.98 0 1498.18 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1498.46 0 1498.66 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1498.94 0 1499.14 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1499.42 0 1499.62 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1499.9 0 1500.1 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1500.38 0 1500.58 1 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1500.86 0 1501.06 1 ;
    END
  END scan_out[8]
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1503.74 0 1503.94 1 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1508.54 0 1508.74 1 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1509.02 0 1509.22 1 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.5 0 1509.7 1 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1509.98 0 1510.18 1 ;
    END
  END apb_paddr[13]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1504.22 0 1504.42 1 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1504.7 0 1504.9 1 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1505.18 0 1505.38 1 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1505.66 0 1505.86 1 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1506.14 0 1506.34 1 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1506.62 0 1506.82 1 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1507.1 0 1507.3 1 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1507.58 0 1507.78 1 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1508.06 0 1508.26 1 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1502.78 0 1502.98 1 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1525.82 0 1526.02 1 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1530.62 0 1530.82 1 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1531.1 0 1531.3 1 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1531.58 0 1531.78 1 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1532.06 0 1532.26 1 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1532.54 0 1532.74 1 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1533.02 0 1533.22 1 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1533.5 0 1533.7 1 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1533.98 0 1534.18 1 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1534.46 0 1534.66 1 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1534.94 0 1535.14 1 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1526.3 0 1526.5 1 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1535.42 0 1535.62 1 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1535.9 0 1536.1 1 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1536.38 0 1536.58 1 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1536.86 0 1537.06 1 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1537.34 0 1537.54 1 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1537.82 0 1538.02 1 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1538.3 0 1538.5 1 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1538.78 0 1538.98 1 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1539.26 0 1539.46 1 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1539.74 0 1539.94 1 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1526.78 0 1526.98 1 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1540.22 0 1540.42 1 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1540.7 0 1540.9 1 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1527.26 0 1527.46 1 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1527.74 0 1527.94 1 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1528.22 0 1528.42 1 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1528.7 0 1528.9 1 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1529.18 0 1529.38 1 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1529.66 0 1529.86 1 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1530.14 0 1530.34 1 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1541.18 0 1541.38 1 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1502.3 0 1502.5 1 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1541.66 0 1541.86 1 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1510.46 0 1510.66 1 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1515.26 0 1515.46 1 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1515.74 0 1515.94 1 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1516.22 0 1516.42 1 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1516.7 0 1516.9 1 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1517.18 0 1517.38 1 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1517.66 0 1517.86 1 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1518.14 0 1518.34 1 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1518.62 0 1518.82 1 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1519.1 0 1519.3 1 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1519.58 0 1519.78 1 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1510.94 0 1511.14 1 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1520.06 0 1520.26 1 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.54 0 1520.74 1 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1521.02 0 1521.22 1 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1521.5 0 1521.7 1 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1521.98 0 1522.18 1 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1522.46 0 1522.66 1 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1522.94 0 1523.14 1 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.42 0 1523.62 1 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1523.9 0 1524.1 1 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1524.38 0 1524.58 1 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1511.42 0 1511.62 1 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1524.86 0 1525.06 1 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1525.34 0 1525.54 1 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1511.9 0 1512.1 1 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1512.38 0 1512.58 1 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1512.86 0 1513.06 1 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1513.34 0 1513.54 1 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1513.82 0 1514.02 1 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1514.3 0 1514.5 1 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1514.78 0 1514.98 1 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1503.26 0 1503.46 1 ;
    END
  END apb_pwrite
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1454.78 0 1454.98 1 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1455.26 0 1455.46 1 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1455.74 0 1455.94 1 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1456.22 0 1456.42 1 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1456.7 0 1456.9 1 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1457.18 0 1457.38 1 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1457.66 0 1457.86 1 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1458.14 0 1458.34 1 ;
    END
  END bist_addr[7]
  PIN bist_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1458.62 0 1458.82 1 ;
    END
  END bist_addr[8]
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1452.38 0 1452.58 1 ;
    END
  END bist_en
  PIN bist_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1475.42 0 1475.62 1 ;
    END
  END bist_rdata[0]
  PIN bist_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1480.22 0 1480.42 1 ;
    END
  END bist_rdata[10]
  PIN bist_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1480.7 0 1480.9 1 ;
    END
  END bist_rdata[11]
  PIN bist_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1481.18 0 1481.38 1 ;
    END
  END bist_rdata[12]
  PIN bist_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1481.66 0 1481.86 1 ;
    END
  END bist_rdata[13]
  PIN bist_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1482.14 0 1482.34 1 ;
    END
  END bist_rdata[14]
  PIN bist_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1482.62 0 1482.82 1 ;
    END
  END bist_rdata[15]
  PIN bist_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1483.1 0 1483.3 1 ;
    END
  END bist_rdata[16]
  PIN bist_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1483.58 0 1483.78 1 ;
    END
  END bist_rdata[17]
  PIN bist_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1484.06 0 1484.26 1 ;
    END
  END bist_rdata[18]
  PIN bist_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1484.54 0 1484.74 1 ;
    END
  END bist_rdata[19]
  PIN bist_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1475.9 0 1476.1 1 ;
    END
  END bist_rdata[1]
  PIN bist_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1485.02 0 1485.22 1 ;
    END
  END bist_rdata[20]
  PIN bist_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1485.5 0 1485.7 1 ;
    END
  END bist_rdata[21]
  PIN bist_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1485.98 0 1486.18 1 ;
    END
  END bist_rdata[22]
  PIN bist_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1486.46 0 1486.66 1 ;
    END
  END bist_rdata[23]
  PIN bist_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1486.94 0 1487.14 1 ;
    END
  END bist_rdata[24]
  PIN bist_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1487.42 0 1487.62 1 ;
    END
  END bist_rdata[25]
  PIN bist_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1487.9 0 1488.1 1 ;
    END
  END bist_rdata[26]
  PIN bist_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1488.38 0 1488.58 1 ;
    END
  END bist_rdata[27]
  PIN bist_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1488.86 0 1489.06 1 ;
    END
  END bist_rdata[28]
  PIN bist_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1489.34 0 1489.54 1 ;
    END
  END bist_rdata[29]
  PIN bist_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1476.38 0 1476.58 1 ;
    END
  END bist_rdata[2]
  PIN bist_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1489.82 0 1490.02 1 ;
    END
  END bist_rdata[30]
  PIN bist_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1490.3 0 1490.5 1 ;
    END
  END bist_rdata[31]
  PIN bist_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1476.86 0 1477.06 1 ;
    END
  END bist_rdata[3]
  PIN bist_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1477.34 0 1477.54 1 ;
    END
  END bist_rdata[4]
  PIN bist_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1477.82 0 1478.02 1 ;
    END
  END bist_rdata[5]
  PIN bist_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1478.3 0 1478.5 1 ;
    END
  END bist_rdata[6]
  PIN bist_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1478.78 0 1478.98 1 ;
    END
  END bist_rdata[7]
  PIN bist_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1479.26 0 1479.46 1 ;
    END
  END bist_rdata[8]
  PIN bist_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1479.74 0 1479.94 1 ;
    END
  END bist_rdata[9]
  PIN bist_re
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1459.58 0 1459.78 1 ;
    END
  END bist_re
  PIN bist_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1452.86 0 1453.06 1 ;
    END
  END bist_sel[0]
  PIN bist_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1453.34 0 1453.54 1 ;
    END
  END bist_sel[1]
  PIN bist_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1453.82 0 1454.02 1 ;
    END
  END bist_sel[2]
  PIN bist_sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1454.3 0 1454.5 1 ;
    END
  END bist_sel[3]
  PIN bist_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1460.06 0 1460.26 1 ;
    END
  END bist_wdata[0]
  PIN bist_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1464.86 0 1465.06 1 ;
    END
  END bist_wdata[10]
  PIN bist_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1465.34 0 1465.54 1 ;
    END
  END bist_wdata[11]
  PIN bist_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1465.82 0 1466.02 1 ;
    END
  END bist_wdata[12]
  PIN bist_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1466.3 0 1466.5 1 ;
    END
  END bist_wdata[13]
  PIN bist_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1466.78 0 1466.98 1 ;
    END
  END bist_wdata[14]
  PIN bist_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1467.26 0 1467.46 1 ;
    END
  END bist_wdata[15]
  PIN bist_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1467.74 0 1467.94 1 ;
    END
  END bist_wdata[16]
  PIN bist_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1468.22 0 1468.42 1 ;
    END
  END bist_wdata[17]
  PIN bist_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1468.7 0 1468.9 1 ;
    END
  END bist_wdata[18]
  PIN bist_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1469.18 0 1469.38 1 ;
    END
  END bist_wdata[19]
  PIN bist_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1460.54 0 1460.74 1 ;
    END
  END bist_wdata[1]
  PIN bist_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.66 0 1469.86 1 ;
    END
  END bist_wdata[20]
  PIN bist_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1470.14 0 1470.34 1 ;
    END
  END bist_wdata[21]
  PIN bist_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1470.62 0 1470.82 1 ;
    END
  END bist_wdata[22]
  PIN bist_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1471.1 0 1471.3 1 ;
    END
  END bist_wdata[23]
  PIN bist_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1471.58 0 1471.78 1 ;
    END
  END bist_wdata[24]
  PIN bist_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1472.06 0 1472.26 1 ;
    END
  END bist_wdata[25]
  PIN bist_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1472.54 0 1472.74 1 ;
    END
  END bist_wdata[26]
  PIN bist_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.02 0 1473.22 1 ;
    END
  END bist_wdata[27]
  PIN bist_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1473.5 0 1473.7 1 ;
    END
  END bist_wdata[28]
  PIN bist_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1473.98 0 1474.18 1 ;
    END
  END bist_wdata[29]
  PIN bist_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1461.02 0 1461.22 1 ;
    END
  END bist_wdata[2]
  PIN bist_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1474.46 0 1474.66 1 ;
    END
  END bist_wdata[30]
  PIN bist_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1474.94 0 1475.14 1 ;
    END
  END bist_wdata[31]
  PIN bist_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1461.5 0 1461.7 1 ;
    END
  END bist_wdata[3]
  PIN bist_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1461.98 0 1462.18 1 ;
    END
  END bist_wdata[4]
  PIN bist_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1462.46 0 1462.66 1 ;
    END
  END bist_wdata[5]
  PIN bist_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1462.94 0 1463.14 1 ;
    END
  END bist_wdata[6]
  PIN bist_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1463.42 0 1463.62 1 ;
    END
  END bist_wdata[7]
  PIN bist_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1463.9 0 1464.1 1 ;
    END
  END bist_wdata[8]
  PIN bist_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1464.38 0 1464.58 1 ;
    END
  END bist_wdata[9]
  PIN bist_we
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1459.1 0 1459.3 1 ;
    END
  END bist_we
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1491.26 0 1491.46 1 ;
    END
  END clk
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1501.82 0 1502.02 1 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1501.34 0 1501.54 1 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1490.78 0 1490.98 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1492.22 0 1492.42 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1492.7 0 1492.9 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1493.18 0 1493.38 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1493.66 0 1493.86 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1494.14 0 1494.34 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1494.62 0 1494.82 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1495.1 0 1495.3 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1495.58 0 1495.78 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1496.06 0 1496.26 1 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1496.54 0 1496.74 1 ;
    END
  END scan_in[8]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1491.74 0 1491.94 1 ;
    END
  END scan_mode
  PIN sr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 829.82 1 830.02 ;
    END
  END sr_data[0]
  PIN sr_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 813.02 1 813.22 ;
    END
  END sr_data[10]
  PIN sr_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 811.34 1 811.54 ;
    END
  END sr_data[11]
  PIN sr_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 809.66 1 809.86 ;
    END
  END sr_data[12]
  PIN sr_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 807.98 1 808.18 ;
    END
  END sr_data[13]
  PIN sr_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 806.3 1 806.5 ;
    END
  END sr_data[14]
  PIN sr_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 804.62 1 804.82 ;
    END
  END sr_data[15]
  PIN sr_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 802.94 1 803.14 ;
    END
  END sr_data[16]
  PIN sr_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.26 1 801.46 ;
    END
  END sr_data[17]
  PIN sr_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.58 1 799.78 ;
    END
  END sr_data[18]
  PIN sr_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 797.9 1 798.1 ;
    END
  END sr_data[19]
  PIN sr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 828.14 1 828.34 ;
    END
  END sr_data[1]
  PIN sr_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 796.22 1 796.42 ;
    END
  END sr_data[20]
  PIN sr_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 794.54 1 794.74 ;
    END
  END sr_data[21]
  PIN sr_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 792.86 1 793.06 ;
    END
  END sr_data[22]
  PIN sr_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.18 1 791.38 ;
    END
  END sr_data[23]
  PIN sr_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.5 1 789.7 ;
    END
  END sr_data[24]
  PIN sr_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.82 1 788.02 ;
    END
  END sr_data[25]
  PIN sr_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.14 1 786.34 ;
    END
  END sr_data[26]
  PIN sr_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.46 1 784.66 ;
    END
  END sr_data[27]
  PIN sr_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.78 1 782.98 ;
    END
  END sr_data[28]
  PIN sr_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 1 781.3 ;
    END
  END sr_data[29]
  PIN sr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.46 1 826.66 ;
    END
  END sr_data[2]
  PIN sr_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.42 1 779.62 ;
    END
  END sr_data[30]
  PIN sr_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.74 1 777.94 ;
    END
  END sr_data[31]
  PIN sr_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 776.06 1 776.26 ;
    END
  END sr_data[32]
  PIN sr_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.38 1 774.58 ;
    END
  END sr_data[33]
  PIN sr_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.7 1 772.9 ;
    END
  END sr_data[34]
  PIN sr_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 771.02 1 771.22 ;
    END
  END sr_data[35]
  PIN sr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 824.78 1 824.98 ;
    END
  END sr_data[3]
  PIN sr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 823.1 1 823.3 ;
    END
  END sr_data[4]
  PIN sr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821.42 1 821.62 ;
    END
  END sr_data[5]
  PIN sr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 819.74 1 819.94 ;
    END
  END sr_data[6]
  PIN sr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 818.06 1 818.26 ;
    END
  END sr_data[7]
  PIN sr_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.38 1 816.58 ;
    END
  END sr_data[8]
  PIN sr_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 814.7 1 814.9 ;
    END
  END sr_data[9]
  PIN sr_sol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 831.5 1 831.7 ;
    END
  END sr_sol
  PIN sr_sos
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 833.18 1 833.38 ;
    END
  END sr_sos
  PIN sr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 834.86 1 835.06 ;
    END
  END sr_valid
  PIN vm_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 797.48 2162.88 797.68 ;
    END
  END vm_data[0]
  PIN vm_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 654.68 2162.88 654.88 ;
    END
  END vm_data[10]
  PIN vm_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 640.4 2162.88 640.6 ;
    END
  END vm_data[11]
  PIN vm_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 626.12 2162.88 626.32 ;
    END
  END vm_data[12]
  PIN vm_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 611.84 2162.88 612.04 ;
    END
  END vm_data[13]
  PIN vm_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 597.56 2162.88 597.76 ;
    END
  END vm_data[14]
  PIN vm_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 583.28 2162.88 583.48 ;
    END
  END vm_data[15]
  PIN vm_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 569 2162.88 569.2 ;
    END
  END vm_data[16]
  PIN vm_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 554.72 2162.88 554.92 ;
    END
  END vm_data[17]
  PIN vm_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 540.44 2162.88 540.64 ;
    END
  END vm_data[18]
  PIN vm_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 526.16 2162.88 526.36 ;
    END
  END vm_data[19]
  PIN vm_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 783.2 2162.88 783.4 ;
    END
  END vm_data[1]
  PIN vm_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 511.88 2162.88 512.08 ;
    END
  END vm_data[20]
  PIN vm_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 497.6 2162.88 497.8 ;
    END
  END vm_data[21]
  PIN vm_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 483.32 2162.88 483.52 ;
    END
  END vm_data[22]
  PIN vm_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 469.04 2162.88 469.24 ;
    END
  END vm_data[23]
  PIN vm_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 454.76 2162.88 454.96 ;
    END
  END vm_data[24]
  PIN vm_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 440.48 2162.88 440.68 ;
    END
  END vm_data[25]
  PIN vm_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 426.2 2162.88 426.4 ;
    END
  END vm_data[26]
  PIN vm_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 411.92 2162.88 412.12 ;
    END
  END vm_data[27]
  PIN vm_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 397.64 2162.88 397.84 ;
    END
  END vm_data[28]
  PIN vm_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 383.36 2162.88 383.56 ;
    END
  END vm_data[29]
  PIN vm_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 768.92 2162.88 769.12 ;
    END
  END vm_data[2]
  PIN vm_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 369.08 2162.88 369.28 ;
    END
  END vm_data[30]
  PIN vm_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 354.8 2162.88 355 ;
    END
  END vm_data[31]
  PIN vm_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 340.52 2162.88 340.72 ;
    END
  END vm_data[32]
  PIN vm_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 326.24 2162.88 326.44 ;
    END
  END vm_data[33]
  PIN vm_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 311.96 2162.88 312.16 ;
    END
  END vm_data[34]
  PIN vm_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 297.68 2162.88 297.88 ;
    END
  END vm_data[35]
  PIN vm_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 283.4 2162.88 283.6 ;
    END
  END vm_data[36]
  PIN vm_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 269.12 2162.88 269.32 ;
    END
  END vm_data[37]
  PIN vm_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 254.84 2162.88 255.04 ;
    END
  END vm_data[38]
  PIN vm_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 240.56 2162.88 240.76 ;
    END
  END vm_data[39]
  PIN vm_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 754.64 2162.88 754.84 ;
    END
  END vm_data[3]
  PIN vm_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 740.36 2162.88 740.56 ;
    END
  END vm_data[4]
  PIN vm_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 726.08 2162.88 726.28 ;
    END
  END vm_data[5]
  PIN vm_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 711.8 2162.88 712 ;
    END
  END vm_data[6]
  PIN vm_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 697.52 2162.88 697.72 ;
    END
  END vm_data[7]
  PIN vm_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 683.24 2162.88 683.44 ;
    END
  END vm_data[8]
  PIN vm_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 668.96 2162.88 669.16 ;
    END
  END vm_data[9]
  PIN vm_sol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 811.76 2162.88 811.96 ;
    END
  END vm_sol
  PIN vm_sos
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 826.04 2162.88 826.24 ;
    END
  END vm_sos
  PIN vm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2161.88 840.32 2162.88 840.52 ;
    END
  END vm_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2084.56 14.9 2088.56 1081.3 ;
        RECT  2008.96 14.9 2012.96 1081.3 ;
        RECT  1933.36 14.9 1937.36 1081.3 ;
        RECT  1857.76 14.9 1861.76 1081.3 ;
        RECT  1782.16 14.9 1786.16 1081.3 ;
        RECT  1706.56 14.9 1710.56 1081.3 ;
        RECT  1630.96 14.9 1634.96 1081.3 ;
        RECT  1555.36 14.49 1559.36 1081.71 ;
        RECT  1479.76 14.49 1483.76 1081.71 ;
        RECT  1404.16 14.9 1408.16 1081.3 ;
        RECT  1328.56 14.9 1332.56 1081.3 ;
        RECT  1252.96 14.9 1256.96 1081.3 ;
        RECT  1177.36 14.9 1181.36 1081.3 ;
        RECT  1101.76 14.9 1105.76 1081.3 ;
        RECT  1026.16 14.9 1030.16 1081.3 ;
        RECT  950.56 14.9 954.56 1081.3 ;
        RECT  874.96 14.9 878.96 1081.3 ;
        RECT  799.36 14.9 803.36 1081.3 ;
        RECT  723.76 14.9 727.76 1081.3 ;
        RECT  648.16 14.9 652.16 1081.3 ;
        RECT  572.56 14.9 576.56 1081.3 ;
        RECT  496.96 14.9 500.96 1081.3 ;
        RECT  421.36 14.9 425.36 1081.3 ;
        RECT  345.76 14.9 349.76 1081.3 ;
        RECT  270.16 14.9 274.16 1081.3 ;
        RECT  194.56 14.9 198.56 1081.3 ;
        RECT  118.96 14.9 122.96 1081.3 ;
        RECT  43.36 14.9 47.36 1081.3 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2122.36 14.9 2126.36 1081.3 ;
        RECT  2046.76 14.9 2050.76 1081.3 ;
        RECT  1971.16 14.9 1975.16 1081.3 ;
        RECT  1895.56 14.9 1899.56 1081.3 ;
        RECT  1819.96 14.9 1823.96 1081.3 ;
        RECT  1744.36 14.9 1748.36 1081.3 ;
        RECT  1668.76 14.9 1672.76 1081.3 ;
        RECT  1593.16 14.9 1597.16 1081.3 ;
        RECT  1517.56 14.9 1521.56 1081.3 ;
        RECT  1441.96 14.9 1445.96 1081.3 ;
        RECT  1366.36 14.9 1370.36 1081.3 ;
        RECT  1290.76 14.9 1294.76 1081.3 ;
        RECT  1215.16 14.9 1219.16 1081.3 ;
        RECT  1139.56 14.9 1143.56 1081.3 ;
        RECT  1063.96 14.9 1067.96 1081.3 ;
        RECT  988.36 14.9 992.36 1081.3 ;
        RECT  912.76 14.9 916.76 1081.3 ;
        RECT  837.16 14.9 841.16 1081.3 ;
        RECT  761.56 14.9 765.56 1081.3 ;
        RECT  685.96 14.9 689.96 1081.3 ;
        RECT  610.36 14.9 614.36 1081.3 ;
        RECT  534.76 14.9 538.76 1081.3 ;
        RECT  459.16 14.9 463.16 1081.3 ;
        RECT  383.56 14.9 387.56 1081.3 ;
        RECT  307.96 14.9 311.96 1081.3 ;
        RECT  232.36 14.9 236.36 1081.3 ;
        RECT  156.76 14.9 160.76 1081.3 ;
        RECT  81.16 14.9 85.16 1081.3 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2162.88 1081.71 ;
    LAYER Metal2 ;
     RECT  0 0 2162.88 1081.71 ;
    LAYER Metal3 ;
     RECT  0 0 2162.88 1081.71 ;
    LAYER Metal4 ;
     RECT  0 0 2162.88 1081.71 ;
    LAYER Metal5 ;
     RECT  0 0 2162.88 1081.71 ;
    LAYER TopMetal1 ;
     RECT  0 0 2162.88 1081.71 ;
  END
END edge_smoother
END LIBRARY
